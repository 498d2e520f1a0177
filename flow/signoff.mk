# Full sign-off of both levels

SIGNOFF_OUT = build/signoff
OWN_CHECKS = build/own_checks
PYTHON ?= python3
SLVT_MAX_PCT ?= 28

# Final files of each level, as the sign-off command leaves them
SIGNOFF_SLICE = $(SIGNOFF_OUT)/mee_slice
SIGNOFF_TOP = $(SIGNOFF_OUT)/mee_top
FINAL_SLICE_NETLIST ?= $(SIGNOFF_SLICE)/layout/final.v
FINAL_SLICE_DEF ?= $(SIGNOFF_SLICE)/layout/final.def
FINAL_SLICE_PARASITICS ?= $(SIGNOFF_SLICE)/parasitics
FINAL_TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
FINAL_TOP_DEF ?= $(SIGNOFF_TOP)/layout/final.def
FINAL_TOP_PARASITICS ?= $(SIGNOFF_TOP)/parasitics
FINAL_SLICE_ABSTRACT ?= build/mee_slice/views/mee_slice.lef

# Flat timing
# One corner a session. The slow corner is SS and the fast one FF, with the
# SRAMs' typical views in both. Each net's parasitics are reduced to a pi
# model as they are read: with the full networks of all eight slices a
# session reached 24 GB and took about an hour on two threads.
FAST_LIBS ?= $(subst _SS_,_FF_,$(SLOW_LIBS))
FLAT_LIBS.SS = $(SLOW_LIBS)
FLAT_LIBS.FF = $(FAST_LIBS)
FLAT_SDC.func = $(TOP_SDC)
FLAT_SDC.shift = $(TOP_SHIFT_SDC)
FLAT_CORNERS = SS FF
FLAT_MODES = func shift
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
# Each run lists the paths across a slice edge near failing on the side that
# its corner binds, for make flat-hold-pins
FLAT_EDGE_SIDE.FF = hold
FLAT_EDGE_SIDE.SS = setup
FLAT_EDGE_SLACK.FF = 10
FLAT_EDGE_SLACK.SS = 60
FLAT_THREADS = 4
FLAT_JOBS = 4
PORT_OFFSET_LIMIT_PS = 30
SLICE_CLOCK_SPREAD_PS = 10

# The timer keeps one parasitic network a net, so a net that crosses a slice
# pin would get only its top part. Each such net is completed with the
# slice's part before reading.
# Arguments: output folder, top SPEF, slice SPEF
flat_stitch = $(if $(and $(2),$(3)),$(PYTHON) scripts/stitch_spef.py --top $(2) --block $(3) --block-cell mee_slice \
  --out-top $(1)/top.spef --out-block $(1)/slice.spef > $(1)/stitch.log 2>&1 &&)
flat_spef = $(if $(and $(2),$(3)),$(1)/$(4).spef,$(if $(filter top,$(4)),$(2),$(3)))

# Arguments: mode, corner, output folder, top netlist, top SPEF (may be empty), slice SPEF (may be empty)
define flat_run
mkdir -p $(3) && rm -f $(3)/summary.txt $(3)/top.spef $(3)/slice.spef && $(call flat_stitch,$(3),$(5),$(6)) \
  env FLAT_TOP=mee_top FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_LIBS="$(FLAT_LIBS.$(2))" FLAT_NETLISTS="$(4) $(FINAL_SLICE_NETLIST)" \
  FLAT_SPEF="$(call flat_spef,$(3),$(5),$(6),top)" FLAT_BLOCK_CELL=mee_slice \
  FLAT_BLOCK_SPEF="$(call flat_spef,$(3),$(5),$(6),slice)" FLAT_SDC=$(FLAT_SDC.$(1)) \
  FLAT_MACROS="$(MACROS)" FLAT_CLOCKS="clk pclk" FLAT_QUIET_PORTS="clk pclk scan_en" \
  FLAT_OFFSET_LIMIT=$(PORT_OFFSET_LIMIT_PS) FLAT_SPREAD_LIMIT=$(SLICE_CLOCK_SPREAD_PS) \
  FLAT_EDGE_SIDE=$(FLAT_EDGE_SIDE.$(2)) FLAT_EDGE_SLACK=$(FLAT_EDGE_SLACK.$(2)) \
  sta -no_init -exit -threads $(FLAT_THREADS) flow/flat_timing.tcl > $(3)/sta.log 2>&1
endef

# A level's SPEF for the run MODE-CORNER, or none where its folder is left empty
spef_of = $(if $(1),$(1)/$(word 2,$(subst -, ,$(2))).spef)

# A run passes only with its summary's last line FLAT PASS
define flat_verdict
echo "flat timing $(1) $(2): log in $(3)/sta.log"; \
status=0; $(call flat_run,$(1),$(2),$(3),$(4),$(5),$(6)) || status=$$?; \
grep '^flat: [^0-9]' $(3)/sta.log; \
if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(3)/summary.txt 2>/dev/null | cut -d' ' -f1-2)" != "FLAT PASS" ]; then \
  [ -f $(3)/summary.txt ] || tail -n 5 $(3)/stitch.log $(3)/sta.log 2>/dev/null; echo "FAIL  flat timing $(1) $(2) (exit $$status)"; exit 1; \
fi; \
echo "PASS  flat timing $(1) $(2)"
endef

.PHONY: flat-timing $(FLAT_RUNS:%=flat-%) flat-timing-selftest

# The four runs go side by side, since most of each is a single thread
flat-timing:
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) -k $(FLAT_RUNS:%=flat-%)

$(FLAT_RUNS:%=flat-%): flat-%:
	@$(call flat_verdict,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(OWN_CHECKS)/flat/$*,$(FINAL_TOP_NETLIST),$(call spef_of,$(FINAL_TOP_PARASITICS),$*),$(call spef_of,$(FINAL_SLICE_PARASITICS),$*))

# The slice input pins that flat timing reads short of hold, for the top's
# ECO stage, from the four runs' edge path lists. The pins listed already stay.
# FLAT_HOLD_SOURCE names the run in the list's header.
FLAT_HOLD_SOURCE ?= the flat timing in $(OWN_CHECKS)/flat
flat_hold_lists = --hold $(OWN_CHECKS)/flat/func-FF/edge_paths.txt $(OWN_CHECKS)/flat/shift-FF/edge_paths.txt \
  --setup $(OWN_CHECKS)/flat/func-SS/edge_paths.txt $(OWN_CHECKS)/flat/shift-SS/edge_paths.txt

.PHONY: flat-hold-pins flat-hold-pins-selftest
flat-hold-pins:
	$(PYTHON) scripts/flat_hold_pins.py $(flat_hold_lists) --target $(FLAT_HOLD_TARGET_PS) \
	  $(if $(wildcard $(FLAT_HOLD_PINS)),--keep $(FLAT_HOLD_PINS)) --source "$(FLAT_HOLD_SOURCE)" -o $(FLAT_HOLD_PINS).new
	mv $(FLAT_HOLD_PINS).new $(FLAT_HOLD_PINS)

# Show that the list's script refuses a cut list, a short path out of a slice
# and a listed pin that is still short
FLAT_HOLD_SELFTEST = $(OWN_CHECKS)/flat_hold_selftest
flat_hold_case = $(PYTHON) scripts/flat_hold_pins.py --hold $(1) --setup tests/cases/flat_setup_paths.txt \
  --target 3 --source selftest $(2) -o $(FLAT_HOLD_SELFTEST)/pins.txt

flat-hold-pins-selftest:
	mkdir -p $(FLAT_HOLD_SELFTEST)
	$(call flat_hold_case,tests/cases/flat_hold_paths.txt,)
	@grep -qx 'u_slice7/ctl_rsp_data\[143\] -2.6 32.7' $(FLAT_HOLD_SELFTEST)/pins.txt \
	  || { echo "FAIL  the good lists gave no line for u_slice7/ctl_rsp_data[143]"; exit 1; }
	head -n 3 tests/cases/flat_hold_paths.txt > $(FLAT_HOLD_SELFTEST)/cut.txt
	@$(call must_fail,$(call flat_hold_case,$(FLAT_HOLD_SELFTEST)/cut.txt,),$(FLAT_HOLD_SELFTEST)/cut.log,has no end line)
	@$(call must_fail,$(call flat_hold_case,tests/cases/flat_hold_out_of_slice.txt,),$(FLAT_HOLD_SELFTEST)/out.log,only inputs can be slowed)
	@$(call must_fail,$(call flat_hold_case,tests/cases/flat_hold_paths.txt,--keep $(FLAT_HOLD_SELFTEST)/pins.txt),$(FLAT_HOLD_SELFTEST)/kept.log,is listed already and still reads)

# Show that flat timing fails when one slice's clock arrives late, when a file is missing
# and when a parasitics file is cut short
# The first two runs read no parasitics, to be quick, so only the named miss is looked for.
FLAT_SELFTEST = $(OWN_CHECKS)/flat_selftest
FLAT_SELFTEST_NETLIST ?= $(FINAL_TOP_NETLIST)

flat-timing-selftest:
	mkdir -p $(FLAT_SELFTEST)
	$(PYTHON) scripts/delay_clock_pin.py --instance u_slice3 --buffers 4 $(FLAT_SELFTEST_NETLIST) $(FLAT_SELFTEST)/late_clock.v
	@if $(call flat_run,func,SS,$(FLAT_SELFTEST)/late_clock,$(FLAT_SELFTEST)/late_clock.v,,); then \
	  echo "FAIL  a late slice clock passed"; exit 1; fi
	@for line in 'block clock pins spread' 'clk port registers lie more than'; do \
	  grep -q "^miss: .*$$line" $(FLAT_SELFTEST)/late_clock/summary.txt \
	    || { echo "FAIL  a late slice clock failed without '$$line'"; exit 1; }; \
	  echo "caught  $$(grep "^miss: .*$$line" $(FLAT_SELFTEST)/late_clock/summary.txt)"; \
	done
	@if $(call flat_run,func,SS,$(FLAT_SELFTEST)/missing,$(FLAT_SELFTEST)/no_such_netlist.v,,); then \
	  echo "FAIL  a missing netlist passed"; exit 1; fi
	@grep -q '^flat: cannot read' $(FLAT_SELFTEST)/missing/sta.log \
	  || { echo "FAIL  a missing netlist failed without saying so"; exit 1; }
	@echo "caught  $$(grep '^flat: cannot read' $(FLAT_SELFTEST)/missing/sta.log)"
	head -c 2000000 $(FINAL_SLICE_PARASITICS)/SS.spef > $(FLAT_SELFTEST)/cut_slice.spef
	@if $(call flat_run,func,SS,$(FLAT_SELFTEST)/cut_spef,$(FLAT_SELFTEST_NETLIST),$(FINAL_TOP_PARASITICS)/SS.spef,$(FLAT_SELFTEST)/cut_slice.spef); then \
	  echo "FAIL  a cut parasitics file passed"; exit 1; fi
	@grep -q '^FAIL: .*cut_slice.spef' $(FLAT_SELFTEST)/cut_spef/stitch.log \
	  || { echo "FAIL  a cut parasitics file failed without saying so"; exit 1; }
	@echo "caught  $$(grep '^FAIL:' $(FLAT_SELFTEST)/cut_spef/stitch.log)"

# Floorplan figures of the top
TOP_SLICE_COUNT = 8
TOP_CHANNEL_UM = 10
TOP_CHANNEL_MAX_UM = 12
TOP_WEST_UM = 30
TOP_NORTH_UM = 15
TOP_SOUTH_UM = 5
M5_PITCH_UM = 0.048
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(FINAL_SLICE_ABSTRACT)

# Arguments: top DEF
check_channels = $(PYTHON) scripts/check_channels.py --count $(TOP_SLICE_COUNT) --channel $(TOP_CHANNEL_UM) \
  --channel-max $(TOP_CHANNEL_MAX_UM) --west $(TOP_WEST_UM) --north $(TOP_NORTH_UM) --south $(TOP_SOUTH_UM) \
  --lef $(FINAL_SLICE_ABSTRACT) -- $(1)
# Arguments: top DEF
check_top_pins = $(PYTHON) scripts/check_pin_sides.py --level top --pitch $(M5_PITCH_UM) --lef $(FINAL_SLICE_ABSTRACT) -- $(1)
# Arguments: slice DEF
check_slice_pins = $(PYTHON) scripts/check_pin_sides.py --level slice --settings flow/slice/settings.tcl $(1)

.PHONY: channels-top pin-sides-top pin-sides-slice cell-mix-slice cell-mix-top

channels-top:
	$(call check_channels,$(FINAL_TOP_DEF))

pin-sides-top:
	$(call check_top_pins,$(FINAL_TOP_DEF))

pin-sides-slice:
	$(call check_slice_pins,$(FINAL_SLICE_DEF))

# SLVT share and utilization of each level's final layout
cell-mix-slice:
	$(PYTHON) scripts/slvt_share.py --limit $(SLVT_MAX_PCT) $(FINAL_SLICE_DEF)
	$(PYTHON) scripts/utilization.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) -- $(FINAL_SLICE_DEF)

cell-mix-top:
	$(PYTHON) scripts/slvt_share.py --limit $(SLVT_MAX_PCT) $(FINAL_TOP_DEF)
	$(PYTHON) scripts/utilization.py --lef $(TOP_LEFS) -- $(FINAL_TOP_DEF)

# Self-tests on moved copies of the final layouts
# A faulty input passes its test only when the check fails with the expected line.
# Arguments: command, log, expected line.
define must_fail
$(1) > $(2) 2>&1; status=$$?; \
if [ $$status -eq 0 ]; then echo "FAIL  $(2): the faulty input passed"; exit 1; fi; \
if ! grep -q -- '$(3)' $(2); then echo "FAIL  $(2): failed without '$(3)'"; tail -n 5 $(2); exit 1; fi; \
echo "caught  $(2): $$(grep -m 1 -- '$(3)' $(2))"
endef

LAYOUT_SELFTEST = $(OWN_CHECKS)/layout_selftest
SELFTEST_TOP_DEF ?= $(FINAL_TOP_DEF)
SELFTEST_SLICE_DEF ?= $(FINAL_SLICE_DEF)

.PHONY: channels-selftest pin-sides-selftest own-checks-selftest

channels-selftest:
	mkdir -p $(LAYOUT_SELFTEST)
	$(PYTHON) scripts/mutate_def.py --instance u_slice7 --dx 5 $(SELFTEST_TOP_DEF) $(LAYOUT_SELFTEST)/wide_channel.def
	$(PYTHON) scripts/mutate_def.py --instance u_slice0 --dy 6 $(SELFTEST_TOP_DEF) $(LAYOUT_SELFTEST)/raised_slice.def
	head -c 100000 $(SELFTEST_TOP_DEF) > $(LAYOUT_SELFTEST)/cut_top.def
	@$(call must_fail,$(call check_channels,$(LAYOUT_SELFTEST)/wide_channel.def),$(LAYOUT_SELFTEST)/wide_channel.log,FAIL u_slice6 to u_slice7)
	@$(call must_fail,$(call check_channels,$(LAYOUT_SELFTEST)/raised_slice.def),$(LAYOUT_SELFTEST)/raised_slice.log,FAIL slices on one line)
	@$(call must_fail,$(call check_channels,$(LAYOUT_SELFTEST)/cut_top.def),$(LAYOUT_SELFTEST)/cut_top.log,has no COMPONENTS section)

pin-sides-selftest:
	mkdir -p $(LAYOUT_SELFTEST)
	$(PYTHON) scripts/mutate_def.py --pin 'ctl_req_data[5]' --dx 1 $(SELFTEST_TOP_DEF) $(LAYOUT_SELFTEST)/shifted_port.def
	$(PYTHON) scripts/mutate_def.py --pin 'apb_psel' --dx 60 $(SELFTEST_TOP_DEF) $(LAYOUT_SELFTEST)/east_apb.def
	$(PYTHON) scripts/mutate_def.py --pin 'clk' --dx -140 $(SELFTEST_TOP_DEF) $(LAYOUT_SELFTEST)/clock_aside.def
	$(PYTHON) scripts/mutate_def.py --pin 'fab_req_valid' --dy -251.44 $(SELFTEST_SLICE_DEF) $(LAYOUT_SELFTEST)/south_fab.def
	head -c 100000 $(SELFTEST_TOP_DEF) > $(LAYOUT_SELFTEST)/cut_top.def
	@$(call must_fail,$(call check_top_pins,$(LAYOUT_SELFTEST)/shifted_port.def),$(LAYOUT_SELFTEST)/shifted_port.log,FAIL every ctl_ port within)
	@$(call must_fail,$(call check_top_pins,$(LAYOUT_SELFTEST)/east_apb.def),$(LAYOUT_SELFTEST)/east_apb.log,FAIL .*ports on an edge west of)
	@$(call must_fail,$(call check_top_pins,$(LAYOUT_SELFTEST)/clock_aside.def),$(LAYOUT_SELFTEST)/clock_aside.log,FAIL clk at .* of the slice row)
	@$(call must_fail,$(call check_slice_pins,$(LAYOUT_SELFTEST)/south_fab.def),$(LAYOUT_SELFTEST)/south_fab.log,FAIL .*fab_ pins on the north edge)
	@$(call must_fail,$(call check_top_pins,$(LAYOUT_SELFTEST)/cut_top.def),$(LAYOUT_SELFTEST)/cut_top.log,has no COMPONENTS section)

own-checks-selftest: channels-selftest pin-sides-selftest flat-timing-selftest flat-hold-pins-selftest

# Sign-off runs
# SIGNOFF_RUN_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_CORES = 8
# A run passes only with the verdict SIGNOFF PASS. OPEN and PARTIAL exit 0
# but leave the level unsigned, so they count as failed here.
.PHONY: signoff-run-mee_slice signoff-run-mee_top signoff-run-mee_slice_eco signoff-run-mee_top_eco
signoff-run-mee_slice signoff-run-mee_top signoff-run-mee_slice_eco signoff-run-mee_top_eco: signoff-run-%:
	@mkdir -p $(OWN_CHECKS)
	@status=0; signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) > $(OWN_CHECKS)/signoff_$*.log 2>&1 || status=$$?; \
	verdict=$$(grep '^SIGNOFF ' $(OWN_CHECKS)/signoff_$*.log | tail -n 1); \
	echo "$${verdict:-no verdict} (exit $$status)"; \
	[ $$status -eq 0 ] && [ "$${verdict#SIGNOFF PASS}" != "$$verdict" ]

# Every part runs even after a failure, and the summary names each
OWN_PARTS = flat-timing channels-top pin-sides-top pin-sides-slice \
  scan-sim top-scan-sim reset-sim assert-check check-slice-floorplan cell-mix-slice cell-mix-top
SIGNOFF_PARTS = signoff-run-mee_slice signoff-run-mee_top $(OWN_PARTS)

# Arguments: parts, summary file
define run_parts
mkdir -p $(OWN_CHECKS); : > $(2); failed=0; \
for part in $(1); do \
  echo "== $$part"; \
  if $(MAKE) --no-print-directory $$part; then result=PASS; else result=FAIL; failed=1; fi; \
  echo "$$result  $$part" >> $(2); \
done; \
echo "== summary"; cat $(2); exit $$failed
endef

.PHONY: signoff signoff-own

# Both revisions
# The base's slice run starts first. The revision's ECO stages follow in the
# foreground, then the revision's slice run starts beside it and the top's
# layout is made. Only one make works on the layout at a time, because the
# stages share their stamp files. Once both slices are signed off, the top's
# runs of both revisions go beside the other own checks. Flat timing needs
# about 10 GB a session and a top run about 12, so the flat timings of both
# revisions follow the top runs, one after the other. The checks that read a
# top run's final layout follow that run, since a run empties its folder
# first (run W5 read it too early).
# SIGNOFF_REVISIONS=base builds and checks the base alone; each of the
# revision's parts then reads SKIP in the summary, and the make's result is
# the base's.
SIGNOFF_REVISIONS = base eco
ifneq ($(filter-out base eco,$(SIGNOFF_REVISIONS))$(filter-out $(SIGNOFF_REVISIONS),base),)
$(error SIGNOFF_REVISIONS is "base eco" or "base", not "$(SIGNOFF_REVISIONS)")
endif
SIGNOFF_ECO = $(if $(filter eco,$(SIGNOFF_REVISIONS)),1,0)
ECO_SKIPPED = SKIP  not built or checked (SIGNOFF_REVISIONS=$(SIGNOFF_REVISIONS))
SLICE_PART_RESULT = $(OWN_CHECKS)/signoff_slice_part.txt
ECO_SLICE_PART_RESULT = $(OWN_CHECKS)/signoff_eco_slice_part.txt
TOP_RUN_PARTS = channels-top pin-sides-top cell-mix-top
FLAT_PARTS = flat-timing $(if $(filter 1,$(SIGNOFF_ECO)),flat-timing-eco)
BASE_REST_PARTS = $(filter-out flat-timing $(TOP_RUN_PARTS),$(OWN_PARTS))

# Arguments: command, name, result file
define part_result
( if $(1); then result=PASS; else result=FAIL; fi; echo "$$result  $(2)" > $(3) )
endef

signoff: synth-slice eco-slice gds-slice views-slice
	@mkdir -p $(OWN_CHECKS); rm -f $(OWN_CHECKS)/signoff_*part*.txt $(OWN_CHECKS)/signoff_rest*.txt
	@$(call part_result,$(MAKE) --no-print-directory signoff-run-mee_slice,signoff-run-mee_slice,$(SLICE_PART_RESULT)) & \
	want_eco=$(SIGNOFF_ECO); eco=0; \
	if [ $$want_eco -eq 1 ]; then \
	  $(MAKE) --no-print-directory eco-sources eco-layout-slice eco-gds-slice views-slice-eco || eco=$$?; \
	else eco=255; fi; \
	if [ $$eco -eq 0 ]; then \
	  $(call part_result,$(MAKE) --no-print-directory signoff-run-mee_slice_eco,signoff-run-mee_slice_eco,$(ECO_SLICE_PART_RESULT)) & \
	elif [ $$want_eco -eq 0 ]; then echo "$(ECO_SKIPPED)" > $(ECO_SLICE_PART_RESULT); \
	else echo "FAIL  the revision's slice layout (exit $$eco)" > $(ECO_SLICE_PART_RESULT); fi; \
	layout=0; $(MAKE) --no-print-directory synth-top eco-top gds-top || layout=$$?; \
	if [ $$layout -eq 0 ] && [ $$eco -eq 0 ]; then $(MAKE) --no-print-directory eco-gds-top || eco=$$?; fi; \
	wait; \
	[ $$layout -eq 0 ] || { echo "FAIL  the top's layout (exit $$layout)"; exit 1; }; \
	[ -f $(SLICE_PART_RESULT) ] || { echo "FAIL  the slice's sign-off run left no result"; exit 1; }; \
	( $(call run_parts,signoff-run-mee_top $(TOP_RUN_PARTS),$(OWN_CHECKS)/signoff_top_part.txt) ) > $(OWN_CHECKS)/signoff_top_part.log 2>&1 & \
	if [ $$eco -eq 0 ]; then \
	  ( $(call run_parts,signoff-run-mee_top_eco,$(OWN_CHECKS)/signoff_eco_top_part.txt) ) > $(OWN_CHECKS)/signoff_eco_top_part.log 2>&1 & \
	elif [ $$want_eco -eq 0 ]; then echo "$(ECO_SKIPPED)" > $(OWN_CHECKS)/signoff_eco_top_part.txt; \
	else echo "FAIL  the revision's top GDS (exit $$eco)" > $(OWN_CHECKS)/signoff_eco_top_part.txt; fi; \
	status=0; ( $(call run_parts,$(BASE_REST_PARTS),$(OWN_CHECKS)/signoff_rest.txt) ) || status=1; \
	if [ $$want_eco -eq 1 ]; then \
	  ( $(call run_parts,$(ECO_REST_PARTS),$(OWN_CHECKS)/signoff_eco_rest.txt) ) || status=1; \
	else echo "$(ECO_SKIPPED)" > $(OWN_CHECKS)/signoff_eco_rest.txt; fi; \
	wait; cat $(OWN_CHECKS)/signoff_top_part.log $(OWN_CHECKS)/signoff_eco_top_part.log 2>/dev/null; \
	( $(call run_parts,$(FLAT_PARTS),$(OWN_CHECKS)/signoff_flat.txt) ) || status=1; \
	for part in top_part eco_top_part eco_rest flat; do \
	  [ -s $(OWN_CHECKS)/signoff_$$part.txt ] || echo "FAIL  signoff_$$part left no result" > $(OWN_CHECKS)/signoff_$$part.txt; \
	done; \
	cat $(SLICE_PART_RESULT) $(OWN_CHECKS)/signoff_top_part.txt $(OWN_CHECKS)/signoff_rest.txt \
	  $(OWN_CHECKS)/signoff_flat.txt > $(OWN_CHECKS)/signoff_summary.txt; \
	sed 's/^\([A-Z]*\)  /\1  revision: /' $(ECO_SLICE_PART_RESULT) $(OWN_CHECKS)/signoff_eco_top_part.txt \
	  $(OWN_CHECKS)/signoff_eco_rest.txt >> $(OWN_CHECKS)/signoff_summary.txt; \
	echo "== whole summary"; cat $(OWN_CHECKS)/signoff_summary.txt; \
	grep -q '^FAIL' $(OWN_CHECKS)/signoff_summary.txt && exit 1; exit $$status

signoff-own:
	@$(call run_parts,$(OWN_PARTS),$(OWN_CHECKS)/own_summary.txt)

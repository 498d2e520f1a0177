# Equivalence of the slice's last netlist with its RTL, by eqcheck

EQCHECK = eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version)
EQCHECK_TOOLS = tools/eqcheck.mk tools/eqcheck_netlist.py
SLICE_EQ = build/mee_slice/eqcheck

# The last netlist of the slice flow
# The layout flow sets this to its placed netlist, after scan swap and
# stitching, and until then the synthesized netlist stands in.
SLICE_LAST_NETLIST ?= $(SLICE_SYNTH_NETLIST)

.PHONY: equivalence-slice
equivalence-slice: $(SLICE_EQ)/equivalent

# Job
# The key-material flops shift on the delayed scan enable, a register that
# only settles to 0 one tick after power-up, so both sides start from three
# ticks of rst_n. eqcheck refuses links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. Scan is compared with
# scan_en held low, and scan_out, which stitching rewires, is left out on
# both sides. Where the RTL leaves a value open (an x, an undriven net or a
# read past an end, as the reference's findings list them), the job lets the
# netlist take any value there, and the recipe prints those findings.
define slice_eqcheck_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: mee_slice
verilog_design2_top: mee_slice
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 3
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
endef
export slice_eqcheck_job

comma = ,
space = $(empty) $(empty)

$(SLICE_EQ)/equivalent: $(SLICE_LAST_NETLIST) $(SLICE_SYNTH_NETLIST) \
  $(call stamp_of,$(SLICE_EQ)/inputs.stamp,$(SLICE_RTL) $(EQCHECK_TOOLS) $(SLOW_LIBS),$(GATESYN_VERSION) $(EQCHECK_VERSION))
	rm -rf $(SLICE_EQ)/in $@ && mkdir -p $(SLICE_EQ)/in
	$(GATESYN) ref --top mee_slice $(addprefix --lib ,$(SLOW_LIBS)) --unit-per-file --remove-port scan_out \
	  --findings $(SLICE_EQ)/in/ref.found -o $(SLICE_EQ)/in/ref.v $(SLICE_RTL) > $(SLICE_EQ)/ref.log 2>&1 || { cat $(SLICE_EQ)/ref.log; exit 1; }
	python3 tools/eqcheck_netlist.py $(SLICE_LAST_NETLIST) $(SLICE_EQ)/in/net.v --top mee_slice --remove-port scan_out \
	  --drop-cells 'TAPCELL*' --drop-cells 'FILLER*' --drop-cells 'DECAP*' --tie-low scan_en_delayed
	cp -r $(SLICE_SYNTH)/stages $(SLICE_EQ)/in/stages
	echo "$$slice_eqcheck_job" > $(SLICE_EQ)/job.yaml
	! grep -E '^stop ' $(SLICE_EQ)/in/ref.found
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(SLICE_EQ)/in/ref.found; then \
	  sed -i 's/^golden_x: free/golden_x: dont_care/' $(SLICE_EQ)/job.yaml; fi
	cd $$(realpath $(SLICE_EQ)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep Verdict $(SLICE_EQ)/run.log
	touch $@

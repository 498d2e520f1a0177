# ECO revision sign-off

ECO_SLICE_VIEWS = $(ECO)/mee_slice/views
ECO_SIGNOFF_SLICE = $(SIGNOFF_OUT)/mee_slice_eco
ECO_SIGNOFF_TOP = $(SIGNOFF_OUT)/mee_top_eco
ECO_OWN_CHECKS = $(ECO)/own_checks

# Write the revised slice's views as the base's are written
.PHONY: views-slice-eco
views-slice-eco: $(ECO_SLICE_VIEWS)/mee_slice.lef $(ECO_SLICE_VIEWS)/mee_slice_slow.lib \
  $(ECO_SLICE_VIEWS)/mee_slice_typical.lib $(ECO_SLICE_VIEWS)/mee_slice_fast.lib

$(eval $(call slice_views,$(ECO_SLICE_VIEWS),$(ECO_LAYOUT)/mee_slice.odb))

# Merge the revised slice into the base's top
# The top's own layout stays, but its GDS carries the slice's layout under
# each instance, so the revision's top GDS is streamed and merged anew.
ECO_TOP_GDS = $(ECO)/mee_top/gds/mee_top.gds

.PHONY: eco-gds-top
eco-gds-top: $(ECO_TOP_GDS)

$(eval $(call top_gds,$(ECO)/mee_top/gds,$(ECO_GDS)))

# Own checks on the revised slice
# The top's layout is the base's, so only the checks that read the slice run
# again. Each gets the revision's files and folders of its own.
ECO_SCAN_VARS = SLICE_CHECK_NETLIST=$(ECO_LAYOUT)/mee_slice.v SLICE_CHECK_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
  SCAN_SIM_BUILD=$(ECO)/scan_sim TOP_SCAN_SIM_BUILD=$(ECO)/top_scan_sim
ECO_FINAL_DEF_VARS = FINAL_SLICE_DEF=$(ECO_SIGNOFF_SLICE)/layout/final.def
ECO_FLAT_VARS = OWN_CHECKS=$(ECO_OWN_CHECKS) \
  FINAL_SLICE_NETLIST=$(ECO_SIGNOFF_SLICE)/layout/final.v FINAL_SLICE_PARASITICS=$(ECO_SIGNOFF_SLICE)/parasitics \
  FINAL_TOP_NETLIST=$(ECO_SIGNOFF_TOP)/layout/final.v FINAL_TOP_PARASITICS=$(ECO_SIGNOFF_TOP)/parasitics

.PHONY: signoff-run-mee_slice_eco signoff-run-mee_top_eco
.PHONY: scan-sim-eco top-scan-sim-eco cell-mix-slice-eco pin-sides-slice-eco flat-timing-eco

scan-sim-eco:
	@$(MAKE) --no-print-directory scan-sim $(ECO_SCAN_VARS)

top-scan-sim-eco:
	@$(MAKE) --no-print-directory top-scan-sim $(ECO_SCAN_VARS)

cell-mix-slice-eco:
	@$(MAKE) --no-print-directory cell-mix-slice $(ECO_FINAL_DEF_VARS)

pin-sides-slice-eco:
	@$(MAKE) --no-print-directory pin-sides-slice $(ECO_FINAL_DEF_VARS)

flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing $(ECO_FLAT_VARS)

# Whole sign-off of the revision
# The layouts of both levels must exist. As in the base's sign-off, the
# slice's run comes first, the top's run goes beside the checks that do not
# read it, and flat timing follows the top's run.
ECO_SLICE_PARTS = signoff-run-mee_slice_eco
ECO_TOP_PARTS = signoff-run-mee_top_eco flat-timing-eco
ECO_REST_PARTS = cell-mix-slice-eco pin-sides-slice-eco scan-sim-eco top-scan-sim-eco \
  eco-extent-stages eco-extent-selftest
ECO_SUMMARY = $(ECO_OWN_CHECKS)/signoff_summary.txt

.PHONY: signoff-eco
signoff-eco: eco-sources eco-gds-slice views-slice-eco eco-gds-top
	@mkdir -p $(ECO_OWN_CHECKS); rm -f $(ECO_SUMMARY) $(ECO_OWN_CHECKS)/signoff_*_part.txt $(ECO_OWN_CHECKS)/signoff_rest.txt
	@( $(call run_parts,$(ECO_SLICE_PARTS),$(ECO_OWN_CHECKS)/signoff_slice_part.txt) ); \
	( $(call run_parts,$(ECO_TOP_PARTS),$(ECO_OWN_CHECKS)/signoff_top_part.txt) ) > $(ECO_OWN_CHECKS)/signoff_top_part.log 2>&1 & \
	( $(call run_parts,$(ECO_REST_PARTS),$(ECO_OWN_CHECKS)/signoff_rest.txt) ); \
	wait; cat $(ECO_OWN_CHECKS)/signoff_top_part.log; \
	for part in slice_part top_part rest; do \
	  [ -s $(ECO_OWN_CHECKS)/signoff_$$part.txt ] || echo "FAIL  signoff_$$part left no result" > $(ECO_OWN_CHECKS)/signoff_$$part.txt; \
	done; \
	cat $(ECO_OWN_CHECKS)/signoff_slice_part.txt $(ECO_OWN_CHECKS)/signoff_top_part.txt $(ECO_OWN_CHECKS)/signoff_rest.txt > $(ECO_SUMMARY); \
	echo "== whole summary"; cat $(ECO_SUMMARY); \
	! grep -q '^FAIL' $(ECO_SUMMARY)

# Hand-off views of the revision
# The slice's files are the revision's. The top's layout is the base's, with
# the revision's GDS and sign-off run of the top.
ECO_VIEWS_VARS = VIEWS_REVISION=eco \
  VIEWS_DATABASE.mee_slice=$(ECO_LAYOUT)/mee_slice.odb VIEWS_DEF.mee_slice=$(ECO_LAYOUT)/mee_slice.def \
  VIEWS_NETLIST.mee_slice=$(ECO_LAYOUT)/mee_slice.v VIEWS_GDS.mee_slice=$(ECO_GDS) \
  VIEWS_SIGNOFF.mee_slice=$(ECO_SIGNOFF_SLICE) VIEWS_SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
  VIEWS_GDS.mee_top=$(ECO_TOP_GDS) VIEWS_SIGNOFF.mee_top=$(ECO_SIGNOFF_TOP)

.PHONY: views-eco
views-eco:
	@$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

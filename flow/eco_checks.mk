# ECO extent check

# The base is the signed-off slice; the ECO stage names its own result
ECO_BASE_DEF ?= build/mee_slice/eco/mee_slice.def
ECO_LIMIT ?= 300
ECO_SELFTEST_DEF ?= $(ECO_BASE_DEF)
ECO_SELFTEST = build/eco_extent_selftest
PYTHON ?= python3
ECO_EXTENT = $(PYTHON) scripts/eco_extent.py --limit $(ECO_LIMIT)

.PHONY: eco-extent eco-extent-selftest

eco-extent:
	@test -n "$(ECO_AFTER_DEF)" || { echo "FAIL: ECO_AFTER_DEF names no DEF"; exit 1; }
	$(ECO_EXTENT) $(ECO_BASE_DEF) $(ECO_AFTER_DEF)

# A case passes when the check's exit status and its last line are as expected.
# Arguments: after DEF, 0 or 1 for the exit status, pattern of the last line.
define eco_extent_case
	$(ECO_EXTENT) $(ECO_SELFTEST_DEF) $(1) > $(1:.def=.log) 2>&1; status=$$?; \
	last=$$(tail -n 1 $(1:.def=.log)); \
	if [ $$status -ne $(2) ] || ! echo "$$last" | grep -Eq -- '$(3)'; then \
	  tail -n 8 $(1:.def=.log); echo "FAIL  $(1): exit $$status, last line '$$last'"; exit 1; \
	fi; \
	echo "ok  $(notdir $(1)): exit $$status, $$last"
endef

# Build the faulty copies, then run the check on each
eco-extent-selftest:
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	$(PYTHON) scripts/eco_extent_cases.py $(ECO_SELFTEST_DEF) $(ECO_SELFTEST)
	@$(call eco_extent_case,$(ECO_SELFTEST)/unchanged.def,0,^PASS: 0 cells touched)
	@$(call eco_extent_case,$(ECO_SELFTEST)/added_300.def,0,^PASS: 300 cells touched of 300)
	@$(call eco_extent_case,$(ECO_SELFTEST)/moved_macro.def,1,^FAIL: macro moved or changed: [^;]+$$)
	@$(call eco_extent_case,$(ECO_SELFTEST)/moved_pin.def,1,^FAIL: pin changed: [^;]+$$)
	@$(call eco_extent_case,$(ECO_SELFTEST)/grid_shape.def,1,^FAIL: power grid changed: gone 1, new 1$$)
	@$(call eco_extent_case,$(ECO_SELFTEST)/moved_clock_buffer.def,1,^FAIL: clock cell moved: clkbuf_[^;]+$$)
	@$(call eco_extent_case,$(ECO_SELFTEST)/added_301.def,1,^FAIL: 301 cells touched, over the limit of 300$$)
	@$(call eco_extent_case,$(ECO_SELFTEST)/truncated.def,1,^FAIL: .* ends inside [A-Z]+ at line [0-9]+ \(truncated\)$$)
	@$(call eco_extent_case,$(ECO_SELFTEST)/empty.def,1,^FAIL: .* is empty$$)
	@$(call eco_extent_case,$(ECO_SELFTEST)/missing.def,1,^FAIL: cannot open .*missing.def)
	@echo "eco-extent-selftest: every case gave the expected verdict"

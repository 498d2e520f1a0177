# ECO revision sources

# The base RTL and testbench stay as they were signed off, and the patches
# apply to copies of them
ECO = build/eco
ECO_SERIES = eco/series

# Read the series and split it by tree
# A fault in the series fails the revision's targets only, so that the
# base still builds.
# ECO_UPTO names the last patch to apply (as the series names it), for the
# partial revisions that the layout's ECO stages before the last one take.
ECO_UPTO ?=
ECO_PATCHES := $(addprefix eco/,$(shell sed -e '/^[[:space:]]*\#/d' $(if $(ECO_UPTO),-e '\|^$(ECO_UPTO)$$|q') $(ECO_SERIES) 2>/dev/null))
ECO_RTL_PATCHES := $(filter eco/rtl/%.patch,$(wildcard $(ECO_PATCHES)))
ECO_TB_PATCHES := $(filter eco/tb/%.patch,$(wildcard $(ECO_PATCHES)))
ECO_SERIES_FAULT := $(if $(wildcard $(ECO_SERIES)),,$(ECO_SERIES) is missing) \
  $(if $(filter-out eco/rtl/%.patch eco/tb/%.patch,$(ECO_PATCHES)),$(ECO_SERIES) names \
  $(filter-out eco/rtl/%.patch eco/tb/%.patch,$(ECO_PATCHES)) outside eco/rtl/ and eco/tb/) \
  $(foreach patch,$(ECO_PATCHES),$(if $(wildcard $(patch)),,$(patch) is missing)) \
  $(if $(ECO_UPTO),$(if $(filter eco/$(ECO_UPTO),$(ECO_PATCHES)),,$(ECO_SERIES) does not name $(ECO_UPTO)))

# Patched RTL: every base file and every file that a patch adds
ECO_NEW_RTL := $(filter rtl/%.sv,$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_RTL_PATCHES) /dev/null))
ECO_ALL_RTL = $(addprefix $(ECO)/,$(sort $(ALL_RTL) $(ECO_NEW_RTL)))
ECO_SLICE_RTL = $(filter-out $(TOP_ONLY_MODULES:%=$(ECO)/rtl/%.sv),$(ECO_ALL_RTL))

ECO_TB_FILES := $(shell find tb -type f | sort)

# Copy one tree and apply its patches
# A patch fails the stage when it changes a file outside its tree, or when
# patch needs an offset, fuzz or a reject to place a hunk: each patch is
# made on the tree that the patches before it leave, so it must fit exactly.
# Arguments: tree (rtl or tb), patches in order.
define apply_series
$(if $(strip $(ECO_SERIES_FAULT)),@echo "eco: $(strip $(ECO_SERIES_FAULT))"; exit 1)
rm -rf $(ECO)/$(1).ok $(ECO)/$(1) $(ECO)/$(1).log
mkdir -p $(ECO)
cp -R $(1) $(ECO)/$(1)
for patch in $(2); do \
  echo "eco: applying $$patch"; \
  outside=$$(sed -n 's|^+++ ||p' $$patch | grep -v '^b/$(1)/'); \
  if [ -n "$$outside" ]; then echo "$$patch: changes files outside $(1)/: $$outside"; exit 1; fi; \
  patch -d $(ECO) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch > $(ECO)/$(1).patch.log 2>&1; \
  status=$$?; \
  cat $(ECO)/$(1).patch.log >> $(ECO)/$(1).log; \
  if [ $$status -ne 0 ] || grep -q '^Hunk #' $(ECO)/$(1).patch.log; then \
    sed 's/^/  /' $(ECO)/$(1).patch.log; \
    echo "$$patch does not apply cleanly to $(ECO)/$(1)"; \
    exit 1; \
  fi; \
done
rm -f $(ECO)/$(1).patch.log
endef

.PHONY: eco-sources
eco-sources: $(ECO)/rtl.ok $(ECO)/tb.ok

$(ECO)/rtl.ok: $(call stamp_of,$(ECO)/rtl.stamp,$(ALL_RTL) $(ECO_SERIES) $(ECO_RTL_PATCHES) flow/eco_rtl.mk,$(ECO_RTL_PATCHES))
	$(call apply_series,rtl,$(ECO_RTL_PATCHES))
	touch $@

$(ECO)/tb.ok: $(call stamp_of,$(ECO)/tb.stamp,$(ECO_TB_FILES) $(ECO_SERIES) $(ECO_TB_PATCHES) flow/eco_rtl.mk,$(ECO_TB_PATCHES))
	$(call apply_series,tb,$(ECO_TB_PATCHES))
	touch $@

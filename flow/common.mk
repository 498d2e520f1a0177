# Shared flow settings

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

THREADS = 8

# RTL
# The slice takes every file but the top level's own units and its
# synchronizers. The top takes them all and keeps mee_slice as a black box,
# since the slice is hardened apart.
TOP_ONLY_MODULES = mee_top apb_bridge mee_regs key_loader reenc_limit reset_sync sync_2ff
ALL_RTL = $(sort $(wildcard rtl/*.sv))
SLICE_RTL = $(filter-out $(TOP_ONLY_MODULES:%=rtl/%.sv),$(ALL_RTL))
TOP_RTL = $(ALL_RTL)

# Constraints
SLICE_SDC = constraints/mee_slice.sdc
SLICE_SHIFT_SDC = constraints/mee_slice_shift.sdc
TOP_SDC = constraints/mee_top.sdc
TOP_SHIFT_SDC = constraints/mee_top_shift.sdc
SDC_HELPER_DIR = /opt/signoff

# Slow corner libraries
# LVT comes first and gives the flops. SLVT adds faster logic only, and the
# macros' typical views come last.
SLOW_LVT_LIBS = \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
SLOW_SLVT_LIBS = \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
MACROS = fakeram_256x128 fakeram7_64x28
MACRO_LIBS = \
  $(LIB_DIR)/fakeram_256x128.lib \
  $(LIB_DIR)/fakeram7_64x28.lib
SLOW_LIBS = $(SLOW_LVT_LIBS) $(SLOW_SLVT_LIBS) $(MACRO_LIBS)

# Physical views
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_64x28.lef
WIRE_RC = $(PLATFORM_DIR)/setRC.tcl

# Cells kept out of the netlist
# Flops must be the rising-edge DFFHQN, whose scan twin SDFH the layout flow
# swaps in, so DFFHQx4, which has no twin, and the falling-edge flops are
# barred, as are scan flops and latches. DFFASRHQNx1 stays for the reset
# synchronizers, which are not scanned. The weak xp cells are barred as on
# the platform.
DONT_USE_CELLS = DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
SLVT_SUFFIX = _ASAP7_75t_SL
SLVT_MAX_PCT = 28

# Build folders
SLICE_SYNTH = build/mee_slice/synth
TOP_SYNTH = build/mee_top/synth
SLICE_SYNTH_NETLIST = $(SLICE_SYNTH)/mee_slice.v
TOP_SYNTH_NETLIST = $(TOP_SYNTH)/mee_top.v

# Content stamps
# stamp_of writes the digest of some files and words to a stamp file and
# touches it only when the digest changes. It runs while make reads the
# makefiles, so that make, and make -n, redo a stage after an edit and never
# after a mere touch or checkout. A missing input stops make there.
# Arguments: stamp file, input files, words such as tool versions.
stamp_of = $(shell mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } > $(1).new.$$$$ && { cmp -s $(1).new.$$$$ $(1) || mv $(1).new.$$$$ $(1); }; status=$$?; rm -f $(1).new.$$$$; exit $$status)$(if $(filter 0,$(.SHELLSTATUS)),$(1),$(error cannot write $(1): an input is missing))

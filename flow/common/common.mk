# Settings shared by the tile and top flows

# Tools and threads
NUM_THREADS ?= 8
export NUM_THREADS
export TMPDIR := /tmp
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)
STAMP = $(PYTHON) flow/common/stamp.py

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE := asap7sc7p5t
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLATFORM_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours. Synthesis maps to LVT and RVT, LVT first, so flops and
# tie cells come from LVT. Repair may also take SLVT, up to the
# specification's share.
SYNTH_VT := L R
REPAIR_VT := L R SL
export CELL_LEFS := $(foreach vt,$(REPAIR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_GDS := $(foreach vt,$(REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Liberty by corner and flavour
asap7_libs = $(foreach vt,$(2),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SYNTH_LIBS := $(call asap7_libs,SS,$(SYNTH_VT))
export SYNTH_DFF_LIB := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export LIBS_SS := $(call asap7_libs,SS,$(REPAIR_VT))
export LIBS_TT := $(call asap7_libs,TT,$(REPAIR_VT))
export LIBS_FF := $(call asap7_libs,FF,$(REPAIR_VT))

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and SDFL
# and ICG cells enter only by the scan swap and the RTL's clock gates.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*

# Threshold recovery rounds by setup slack (ps), to RVT and then SLVT to LVT
export VT_RECOVER_ROUNDS_PS := 150 50 25 15
export VT_RECOVER_LVT_ROUNDS_PS := 50 25 15

export TIE_HI_CELL := TIEHIx1_ASAP7_75t_L H
export TIE_LO_CELL := TIELOx1_ASAP7_75t_L L
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_L A Y
export TAP_CELL := TAPCELL_ASAP7_75t_L

# Wire parasitics. The platform's clock wire estimate is 51 ohm/um, M5 has 19,
# and the clock trees are routed on M5 and above.
export CLOCK_WIRE_LAYER := M5

# Power grid vias between straps on M6 and M7, and on M8 and M9, for the
# level that has them. pdngen's default arrays break the V6 and V8 spacing
# rules there.
export PDN_CUT_PITCH_M6_M7 := 0.078
export PDN_CUT_PITCH_M8_M9 := 0.114

# Cluster geometry, from the specification's floorplan. The tile outline is
# solved from it, and the top places the tiles with it.
export NUM_TILES ?= 16
export CLUSTER_ASPECT := 5.0
export CLUSTER_COLUMN_CHANNEL_UM := 8.0
export CLUSTER_ROW_CHANNEL_UM := 10.0
export CLUSTER_NORTH_STRIP_UM := 8.0
export CLUSTER_SOUTH_STRIP_UM := 6.0
export CLUSTER_SIDE_MARGIN_UM := 8.0

# Scan
export SCAN_MAX_CHAIN := 1000

# Spare cells
# One set holds a scan flop, whose scan mux serves as a register enable, the
# gates for a changed enable, select or decode, a mux bit (AOI22 with the
# inverters) and a buffer, all RVT, with a tie-high cell kept for a new
# constant. Sets go one to each bin of registers, of SPARE_BAND_UM in y and
# a level's own width in x (doc/spec.rst, Spare cells).
export SPARE_SET := SDFHx1 1 NAND2x1 1 NOR2x1 1 NAND3x1 1 AOI22x1 1 INVx1 2 BUFx2 1
export SPARE_VT := R
export SPARE_TIE_CELL := TIELOx1_ASAP7_75t_R
export SPARE_TIE_HI_CELL := TIEHIx1_ASAP7_75t_R
export SPARE_BAND_UM := 12
export SPARE_DISTANCE_UM := 25
SPARE_ENV := SPARE_SET SPARE_VT SPARE_TIE_CELL SPARE_TIE_HI_CELL SPARE_BAND_UM

# OpenROAD stage: script, log, lines of the log to show, settings for the run
define run_openroad
	@mkdir -p $(dir $(2))
	@echo "openroad $(1)"
	@$(4) $(OPENROAD_RUN) $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); echo "FAILED: $(1), see $(2)"; exit 1; }
	@grep -E '$(3)' $(2) || true
endef

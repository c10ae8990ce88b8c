# cesme_stc flow, with the tile as a hardened block

export TOP_DIR := build/cesme_stc
TOP_LOGS := $(TOP_DIR)/logs
export TOP_RTL ?= $(RTL_DIR)/cesme_stc.sv
TOP_RTL_FILES = $(sort $(TOP_RTL) $(wildcard $(RTL_DIR)/*.sv))

# Tile views
# The tile's abstract and timing views come from the tile flow. Setting
# TILE_VIEWS_TARGET empty lets the top run on other views.
TILE_VIEWS_TARGET ?= tile-views
export TILE_LEF ?= build/stc_tile/views/stc_tile.lef
export TILE_LIB_SS ?= build/stc_tile/views/stc_tile_ss.lib
export TILE_LIB_TT ?= build/stc_tile/views/stc_tile_tt.lib
export TILE_LIB_FF ?= build/stc_tile/views/stc_tile_ff.lib

# Constraints
# The flow's constraints leave scan_en and test_mode free, so that repair
# serves their nets too. The reports also give the functional mode.
export TOP_FLOW_SDC := constraints/cesme_stc_flow.sdc
TOP_SDC_FILES := $(TOP_FLOW_SDC) constraints/cesme_stc_common.sdc /opt/signoff/sdc.tcl

# Synthesis
export TOP_SYNTH_PERIOD := 889

# Scan
# The synchronizer's three flops are the only plain flops. The top's own four
# chains take the scan ports after the tiles' two each. Each chain starts in
# the north strip beside the ports and ends in the south strip, two on each
# side of the ports, in stripes about as wide as the north strip is tall.
export SCAN_KEEP_PATTERN := *u_reset_sync.sync_q*
export TOP_SCAN_SWAP_TCL ?= flow/common/scan_swap.tcl
export TOP_SCAN_STITCH_TCL ?= flow/top/scan_stitch.tcl
export TOP_SCAN_CHAINS := 4
export TOP_SCAN_PORT_OFFSET := $(shell expr 2 \* $(NUM_TILES))
export TOP_SCAN_STRIPE_UM := 10
TOP_SCAN_ENV := SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_PORT_OFFSET=$(TOP_SCAN_PORT_OFFSET) \
  SCAN_STRIPE_UM=$(TOP_SCAN_STRIPE_UM)

# Placement
# Spare sets go one to each TOP_SPARE_BIN_UM of strip. The strips are thin,
# so a register lies at most half a bin and half a strip from its set.
export TOP_PLACE_DENSITY := 0.5
export TOP_SPARE_BIN_UM := 30

# Clock tree
# The trunk, the spine and the tile leaves are fixed by script. The strips'
# trees below their roots and clock gates come from the tree builder, and
# then take delay buffers of about TOP_CTS_DELAY_STEP_PS each at FF until they
# meet the tiles' registers.
export TOP_CTS_TRUNK_CELL := BUFx16f_ASAP7_75t_L
export TOP_CTS_SPINE_CELL := BUFx16f_ASAP7_75t_L
export TOP_CTS_BRANCH_CELL := BUFx12f_ASAP7_75t_L
export TOP_CTS_PAIR_CELL := BUFx12f_ASAP7_75t_L
export TOP_CTS_COLUMN_CELL := BUFx12f_ASAP7_75t_L
export TOP_CTS_LEAF_CELL := BUFx8_ASAP7_75t_L
export TOP_CTS_STRIP_CELL := BUFx16f_ASAP7_75t_L
export TOP_CTS_GATE_MATCH_CELL := BUFx6f_ASAP7_75t_L
export TOP_CTS_GROUP_SINKS := 32
export TOP_CTS_GROUP_SPAN_UM := 60
export TOP_CTS_GATE_SPAN_UM := 100
# A strip leaf drives at most 24 registers within 20 um, which a BUFx4 does
# for 0.4 mW less than a BUFx8. The strips' registers have to come as late
# as the tiles' own, so their branches and leaves are RVT, for 0.09 mW less
# than LVT (runs/power.rst).
export TOP_CTS_STRIP_BRANCH_CELL := BUFx12f_ASAP7_75t_R
export TOP_CTS_STRIP_LEAF_CELL := BUFx4_ASAP7_75t_R
export TOP_CTS_LEAF_SINKS := 24
export TOP_CTS_LEAF_SPAN_UM := 20
export TOP_CTS_TREE_CELLS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TOP_CTS_MATCH_CORNER := SS
export TOP_CTS_DELAY_CELL := BUFx2_ASAP7_75t_L
export TOP_CTS_DELAY_STEP_PS := 10

# Timing repair after the tree, setup at SS and hold at FF
export TOP_SETUP_MARGIN_PS := 10
export TOP_HOLD_MARGIN_PS := 5
export TOP_HOLD_BUFFER_PERCENT := 60

# Hold cells
# The stream inputs' hold padding has setup slack to spare, so the slower
# HB3 and HB4 serve there too, with a quarter fewer hold cells than HB1 and
# HB2 alone (runs top-13b and top-14, runs/power.rst).
export TOP_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing
# Signals and clocks use M2 to M7, and M8 and M9 carry power only. Fill comes
# in every threshold flavour, since the placer matches the fill to the
# implant of the cells beside it.
export TOP_SIGNAL_LAYERS := M2-M7
export TOP_CLOCK_LAYERS := M4-M7
export TOP_GRT_ADJUSTMENT := 0.2
TOP_FILL_MASTERS := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export TOP_FILL_CELLS := $(foreach vt,$(REPAIR_VT),$(foreach cell,$(TOP_FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))

# Driver of every wire longer than TOP_LONG_WIRE_UM after the repair on the
# routed parasitics
export TOP_LONG_WIRE_BUFFER := BUFx12f_ASAP7_75t_L
export TOP_LONG_WIRE_INVERTER := INVx11_ASAP7_75t_L
export TOP_LONG_WIRE_UM := 60

# Clock trim on the routed wires: each column buffer becomes one of these
export TOP_TRIM_CELLS := BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
export TOP_SHIFT_SDC := constraints/cesme_stc_shift.sdc

# Hold margin of the repair on the routed wires. Routing every net again
# after it moves hold by up to 7 ps, so it keeps more than the earlier
# stages' margin.
export TOP_ECO_HOLD_MARGIN_PS := 10
# The strips' registers are matched on the routed wires to the tile pins'
# mean plus the middle of the view's insertion plus this offset. Run top-6
# read the tiles' flops 10.5 ps later than that in the flat cluster
# (411.9 ps against 401.4 ps at SS, midway between early and late), so the
# top's own reference for the port budgets lay 10 ps before the flat one.
export TOP_ECO_TILE_OFFSET_PS := 10
# Setup margin of a repair after hold repair on the routed wires (0: none).
# It covers the hold buffers that land on input ports' setup paths.
export TOP_ECO_SETUP_MARGIN_PS := 15
# Threshold voltage swaps on the extracted wires: the setup slack they aim
# for and the hold slack that a faster cell must keep, then the hold slack
# they aim for and the setup slack that a slower cell must keep. The stage
# changes no wire, so its timing is the final one, and the margins only
# cover sign-off's own view. That agreed within 1 ps on every path but the
# port paths at FF, where sign-off, one corner a session, takes another
# reference register than the flow with SS and FF loaded: rst_n into
# reset_reg in shift read 4.3 ps here and 2.3 ps at sign-off (run top-10).
export TOP_POST_SETUP_TARGET_PS := 5
export TOP_POST_HOLD_KEEP_PS := 3
export TOP_POST_HOLD_MARGIN_PS := 5
export TOP_POST_SETUP_MARGIN_PS := 5
export TOP_VT_RECOVER_MARGIN_PS := 20
# Threshold recovery leaves drivers with more output slew at SS than this
# (ps), a little over two thirds of the cells' 320 ps limit at SS. An RVT
# SDFHx1 on a long scan link took the limit to 353 ps in run top-13.
export TOP_VT_RECOVER_SLEW_PS := 220

# The tile's layout for the top's GDS
export TILE_GDS ?= build/stc_tile/6_final.gds

# Settings that each stage reads
TOP_SYNTH_ENV := TOP_RTL RTL_DIR SYNTH_LIBS SYNTH_DFF_LIB DONT_USE_CELLS TIE_HI_CELL TIE_LO_CELL \
  PORT_BUFFER_CELL TOP_SYNTH_PERIOD
TOP_OPENROAD_ENV := LIBS_SS TECH_LEF CELL_LEFS DONT_USE_CELLS PLATFORM_RC_TCL CLOCK_WIRE_LAYER
TOP_FLOORPLAN_ENV := $(TOP_OPENROAD_ENV) TRACKS_TCL SITE TAP_CELL PORT_BUFFER_CELL SCAN_KEEP_PATTERN \
  CLUSTER_ASPECT CLUSTER_COLUMN_CHANNEL_UM CLUSTER_ROW_CHANNEL_UM CLUSTER_SIDE_MARGIN_UM
TOP_PDN_ENV := $(TOP_OPENROAD_ENV) PDN_CUT_PITCH_M6_M7 PDN_CUT_PITCH_M8_M9
TOP_PLACE_ENV := $(TOP_OPENROAD_ENV) PORT_BUFFER_CELL TOP_PLACE_DENSITY SCAN_MAX_CHAIN TOP_SCAN_CHAINS \
  TOP_SCAN_PORT_OFFSET TOP_SCAN_STRIPE_UM $(SPARE_ENV) TOP_SPARE_BIN_UM
TOP_ROUTE_ENV := $(TOP_OPENROAD_ENV) LIBS_FF TILE TILE_LIB_SS TILE_LIB_FF TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS \
  TOP_GRT_ADJUSTMENT TOP_FILL_CELLS TOP_SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS TOP_HOLD_BUFFER_PERCENT TOP_HOLD_CELLS \
  TOP_CTS_MATCH_CORNER TOP_CTS_DELAY_STEP_PS TOP_CTS_DELAY_CELL
TOP_DETAIL_ROUTE_ENV := TECH_LEF CELL_LEFS TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS
TOP_ECO_ENV := $(TOP_OPENROAD_ENV) LIBS_FF TILE TILE_LIB_SS TILE_LIB_FF TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS \
  TOP_FILL_CELLS TOP_ECO_HOLD_MARGIN_PS TOP_ECO_TILE_OFFSET_PS TOP_ECO_SETUP_MARGIN_PS TOP_HOLD_BUFFER_PERCENT TOP_HOLD_CELLS TOP_CTS_DELAY_CELL TOP_CTS_DELAY_STEP_PS TOP_LONG_WIRE_BUFFER TOP_LONG_WIRE_INVERTER TOP_LONG_WIRE_UM TOP_TRIM_CELLS TOP_FLOW_SDC TOP_SHIFT_SDC RCX_RULES
TOP_HOLD_ECO_ENV := $(TOP_OPENROAD_ENV) LIBS_FF TILE TILE_LIB_SS TILE_LIB_FF TOP_POST_HOLD_MARGIN_PS \
  TOP_POST_SETUP_MARGIN_PS TOP_POST_SETUP_TARGET_PS TOP_POST_HOLD_KEEP_PS TOP_FLOW_SDC TOP_SHIFT_SDC \
  TOP_VT_RECOVER_MARGIN_PS TOP_VT_RECOVER_SLEW_PS VT_RECOVER_ROUNDS_PS VT_RECOVER_LVT_ROUNDS_PS
TOP_FINAL_ENV := $(TOP_OPENROAD_ENV) LIBS_FF TILE TILE_LIB_SS TILE_LIB_FF RCX_RULES
TOP_GDS_ENV := KLAYOUT_TECH TECH_LEF CELL_LEFS CELL_GDS TILE_LEF TILE_GDS
TOP_CTS_ENV := $(TOP_OPENROAD_ENV) LIBS_FF TILE TILE_LIB_SS TILE_LIB_FF TOP_CTS_TRUNK_CELL TOP_CTS_SPINE_CELL \
  TOP_CTS_BRANCH_CELL TOP_CTS_PAIR_CELL TOP_CTS_COLUMN_CELL TOP_CTS_LEAF_CELL TOP_CTS_STRIP_CELL \
  TOP_CTS_GATE_MATCH_CELL TOP_CTS_GROUP_SINKS TOP_CTS_GROUP_SPAN_UM TOP_CTS_GATE_SPAN_UM TOP_CTS_STRIP_BRANCH_CELL \
  TOP_CTS_STRIP_LEAF_CELL TOP_CTS_LEAF_SINKS TOP_CTS_LEAF_SPAN_UM TOP_CTS_MATCH_CORNER TOP_CTS_TREE_CELLS TOP_CTS_DELAY_CELL TOP_CTS_DELAY_STEP_PS TOP_SETUP_MARGIN_PS \
  TOP_HOLD_MARGIN_PS TOP_HOLD_BUFFER_PERCENT TOP_HOLD_CELLS

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-global-route top-detail-route top-eco top-hold-eco top-final top-gds \
  top-image ci-top top-clean

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-global-route: $(TOP_DIR)/6_1_global_route.odb
top-detail-route: $(TOP_DIR)/6_2_detail_route.odb
top-eco: $(TOP_DIR)/6_3_eco.odb
top-hold-eco: $(TOP_DIR)/6_4_hold_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
top-image: $(TOP_DIR)/4_place.png $(TOP_DIR)/6_final.png $(TOP_DIR)/6_final_spares.png

# Stamps
$(TOP_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ --files $(TOP_RTL_FILES) flow/top/synth.tcl --env $(TOP_SYNTH_ENV)

$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v FORCE | $(TILE_VIEWS_TARGET)
	@$(STAMP) $@ --files $< $(TILE_LEF) $(TILE_LIB_SS) flow/top/floorplan.tcl $(TOP_SCAN_SWAP_TCL) \
	  flow/common/liberty.tcl flow/common/design_setup.tcl --env $(TOP_FLOORPLAN_ENV)

$(TOP_DIR)/3_pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $< flow/top/pdn.tcl flow/common/liberty.tcl --env $(TOP_PDN_ENV)

$(TOP_DIR)/4_place.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ --files $< $(TILE_LIB_SS) flow/top/place.tcl flow/common/spare_cells.tcl $(TOP_SCAN_STITCH_TCL) flow/common/liberty.tcl \
	  flow/common/design_setup.tcl $(TOP_SDC_FILES) --env $(TOP_PLACE_ENV)

$(TOP_DIR)/5_cts.stamp: $(TOP_DIR)/4_place.odb FORCE
	@$(STAMP) $@ --files $< $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/cts.tcl flow/top/clock_tree.tcl \
	  flow/top/clock_match.tcl flow/top/clock_arrival.tcl flow/top/stage_report.tcl flow/common/corners.tcl flow/common/design_setup.tcl \
	  $(TOP_SDC_FILES) --env $(TOP_CTS_ENV)

$(TOP_DIR)/6_1_global_route.stamp: $(TOP_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ --files $< $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/global_route.tcl flow/top/clock_arrival.tcl \
	  flow/top/clock_match.tcl \
	  flow/top/stage_report.tcl flow/common/corners.tcl flow/common/design_setup.tcl $(TOP_SDC_FILES) --env $(TOP_ROUTE_ENV)

$(TOP_DIR)/6_2_detail_route.stamp: $(TOP_DIR)/6_1_global_route.odb FORCE
	@$(STAMP) $@ --files $< flow/top/detail_route.tcl --env $(TOP_DETAIL_ROUTE_ENV)

$(TOP_DIR)/6_2_detail_route.spef.stamp: $(TOP_DIR)/6_2_detail_route.odb FORCE
	@$(STAMP) $@ --files $< flow/common/extract.tcl --env RCX_RULES

$(TOP_DIR)/6_3_eco.stamp: $(TOP_DIR)/6_2_detail_route.spef FORCE
	@$(STAMP) $@ --files $(TOP_DIR)/6_2_detail_route.odb $< $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/eco.tcl \
	  flow/top/clock_arrival.tcl flow/top/clock_match.tcl flow/top/endpoint_slack.tcl flow/common/corners.tcl \
	  flow/common/design_setup.tcl flow/common/extract.tcl $(TOP_SDC_FILES) \
	  $(TOP_SHIFT_SDC) --env $(TOP_ECO_ENV)

$(TOP_DIR)/6_3_eco.spef.stamp: $(TOP_DIR)/6_3_eco.odb FORCE
	@$(STAMP) $@ --files $< flow/common/extract.tcl --env RCX_RULES

$(TOP_DIR)/6_4_hold_eco.stamp: $(TOP_DIR)/6_3_eco.spef FORCE
	@$(STAMP) $@ --files $(TOP_DIR)/6_3_eco.odb $< $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/hold_eco.tcl flow/common/vt_recover.tcl flow/common/corners.tcl \
	  flow/top/endpoint_slack.tcl flow/common/design_setup.tcl $(TOP_SDC_FILES) $(TOP_SHIFT_SDC) --env $(TOP_HOLD_ECO_ENV)

$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/6_4_hold_eco.odb FORCE
	@$(STAMP) $@ --files $< $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/final.tcl flow/top/clock_arrival.tcl \
	  flow/top/stage_report.tcl flow/top/endpoint_slack.tcl flow/common/corners.tcl flow/common/design_setup.tcl \
	  $(TOP_SDC_FILES) --env $(TOP_FINAL_ENV)

$(TOP_DIR)/6_final.gds.stamp: $(TOP_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(TOP_DIR)/6_final.def $(TILE_LEF) $(TILE_GDS) --env $(TOP_GDS_ENV)

# Stages
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp
	@mkdir -p $(TOP_LOGS)
	@echo "top synthesis"
	@$(YOSYS) -q -l $(TOP_LOGS)/1_synth.log -c flow/top/synth.tcl > /dev/null \
	  || { tail -20 $(TOP_LOGS)/1_synth.log; echo "FAILED: top synthesis, see $(TOP_LOGS)/1_synth.log"; exit 1; }
	@grep -E 'cells$$|Chip area|sequential' $(TOP_DIR)/1_synth_stat.rpt

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call run_openroad,flow/top/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log,floorplan:|scan swap:)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.stamp
	$(call run_openroad,flow/top/pdn.tcl,$(TOP_LOGS)/3_pdn.log,PSM-0040|PDN-0110)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.stamp
	$(call run_openroad,flow/top/place.tcl,$(TOP_LOGS)/4_place.log,scan stitch:|^[a-z_]+ -?[0-9.]+$$,$(TOP_SCAN_ENV))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.stamp
	$(call run_openroad,flow/top/cts.tcl,$(TOP_LOGS)/5_cts.log,^cts:|^clock tree:|^[a-z_0-9]+ -?[0-9.]+( -?[0-9.]+)?$$)

$(TOP_DIR)/6_1_global_route.odb: $(TOP_DIR)/6_1_global_route.stamp
	$(call run_openroad,flow/top/global_route.tcl,$(TOP_LOGS)/6_1_global_route.log,^[a-z_0-9]+ -?[0-9.]+( -?[0-9.]+)?$$)

$(TOP_DIR)/6_2_detail_route.odb: $(TOP_DIR)/6_2_detail_route.stamp
	$(call run_openroad,flow/top/detail_route.tcl,$(TOP_LOGS)/6_2_detail_route.log,^drc_violations)

$(TOP_DIR)/6_2_detail_route.spef: $(TOP_DIR)/6_2_detail_route.spef.stamp
	$(call run_openroad,flow/common/extract.tcl,$(TOP_LOGS)/6_2_extract.log,ERROR,\
	  EXTRACT_DB=$(TOP_DIR)/6_2_detail_route.odb EXTRACT_SPEF=$@)

$(TOP_DIR)/6_3_eco.odb: $(TOP_DIR)/6_3_eco.stamp
	$(call run_openroad,flow/top/eco.tcl,$(TOP_LOGS)/6_3_eco.log,^eco:|^drc_violations|^worst)

$(TOP_DIR)/6_3_eco.spef: $(TOP_DIR)/6_3_eco.spef.stamp
	$(call run_openroad,flow/common/extract.tcl,$(TOP_LOGS)/6_3_extract.log,ERROR,\
	  EXTRACT_DB=$(TOP_DIR)/6_3_eco.odb EXTRACT_SPEF=$@)

$(TOP_DIR)/6_4_hold_eco.odb: $(TOP_DIR)/6_4_hold_eco.stamp
	$(call run_openroad,flow/top/hold_eco.tcl,$(TOP_LOGS)/6_4_hold_eco.log,^hold eco:)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp
	$(call run_openroad,flow/top/final.tcl,$(TOP_LOGS)/6_final.log,^[a-z_0-9]+ -?[0-9.]+( -?[0-9.]+)?$$)

# GDS
# KLayout reads the DEF with a run-time copy of the platform's technology
# file, whose LEF paths count from the DEF's folder, and merges the cells'
# layouts and the tile's own GDS in place of its abstract.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.gds.stamp
	@mkdir -p $(TOP_DIR)/klayout
	@echo "klayout def2stream"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(TOP_DIR)/klayout/cesme_stc.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) --reference-dir $(TOP_DIR)
	@klayout -zz -rd design_name=cesme_stc -rd in_def=$(TOP_DIR)/6_final.def -rd "in_files=$(CELL_GDS) $(TILE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(TOP_DIR)/6_final.tmp.gds -rd tech_file=$(TOP_DIR)/klayout/cesme_stc.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/6_final_gds.log; echo "FAILED: GDS, see $(TOP_LOGS)/6_final_gds.log"; exit 1; }
	@grep -E 'ERROR|WARNING' $(TOP_LOGS)/6_final_gds.log || true
	@mv $(TOP_DIR)/6_final.tmp.gds $@

# Picture of the routed top level
$(TOP_DIR)/6_final.png.stamp: $(TOP_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(TOP_DIR)/6_final.def $(TILE_LEF) flow/common/layout_image.py

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.png.stamp
	@echo "klayout flow/common/layout_image.py"
	@klayout -zz -r flow/common/layout_image.py -rd def_file=$(TOP_DIR)/6_final.def \
	  -rd "lef_files=$(abspath $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF))" -rd image_file=$@ -rd width=3000 -rd wires=1 \
	  > $(TOP_LOGS)/6_final_image.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/6_final_image.log; echo "FAILED: top image, see $(TOP_LOGS)/6_final_image.log"; exit 1; }

# The same without wires, with a marker on each spare set
$(TOP_DIR)/6_final_spares.png: $(TOP_DIR)/6_final.png.stamp
	@echo "klayout flow/common/layout_image.py, spares"
	@klayout -zz -r flow/common/layout_image.py -rd def_file=$(TOP_DIR)/6_final.def \
	  -rd "lef_files=$(abspath $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF))" -rd image_file=$@ -rd width=3000 -rd spares=1 -rd spare_marker_um=6 \
	  > $(TOP_LOGS)/6_final_spares_image.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/6_final_spares_image.log; echo "FAILED: top spares image, see $(TOP_LOGS)/6_final_spares_image.log"; exit 1; }

# Picture of the placed top level
$(TOP_DIR)/4_place.png.stamp: $(TOP_DIR)/4_place.odb FORCE
	@$(STAMP) $@ --files $< $(TILE_LEF) flow/common/layout_image.py

$(TOP_DIR)/4_place.png: $(TOP_DIR)/4_place.png.stamp
	@echo "klayout flow/common/layout_image.py"
	@klayout -zz -r flow/common/layout_image.py -rd def_file=$(TOP_DIR)/4_place.def \
	  -rd "lef_files=$(abspath $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF))" -rd image_file=$@ -rd width=3000 \
	  > $(TOP_LOGS)/4_place_image.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/4_place_image.log; echo "FAILED: top image, see $(TOP_LOGS)/4_place_image.log"; exit 1; }

# Landing checks on the placed top level, the tile timed by its SS view
CI_TOP_MODES := func shift flow
ci-top: $(TOP_DIR)/4_place.odb
	@for mode in $(CI_TOP_MODES); do \
	  echo "ci-top: $$mode"; \
	  CHECK_DB=$< CHECK_SDC=constraints/cesme_stc_$$mode.sdc CHECK_MODE=$$mode \
	    LIBS_SS="$(LIBS_SS) $(TILE_LIB_SS)" \
	    $(OPENROAD_RUN) flow/common/ci_checks.tcl > $(TOP_LOGS)/ci_$$mode.log 2>&1 \
	    || { grep -E '^(check|Error)' $(TOP_LOGS)/ci_$$mode.log; \
	         echo "CI FAILED: cesme_stc $$mode, see $(TOP_LOGS)/ci_$$mode.log"; exit 1; }; \
	  grep -E '^check' $(TOP_LOGS)/ci_$$mode.log; \
	done
	@echo "ci-top: cesme_stc passed through placement"

top-clean:
	rm -rf $(TOP_DIR)

# stc_tile flow, synthesis to the routed tile, its GDS and its views

export TILE := stc_tile
export TILE_DIR := build/stc_tile
TILE_LOGS := $(TILE_DIR)/logs
TILE_VIEWS := $(TILE_DIR)/views

# RTL
# Units are found by module name in RTL_DIR, so every file there counts as an
# input of synthesis.
export RTL_DIR := rtl
export TILE_RTL_TOP ?= $(RTL_DIR)/stc_tile.sv
TILE_RTL_FILES = $(sort $(TILE_RTL_TOP) $(wildcard $(RTL_DIR)/*.sv))

# Constraints
TILE_SDC_COMMON := constraints/stc_tile_clock.sdc constraints/stc_tile_ports.sdc /opt/signoff/sdc.tcl
export TILE_FLOW_SDC := constraints/stc_tile_flow.sdc
export TILE_FUNC_SDC := constraints/stc_tile_func.sdc
export TILE_VIEW_SDC := constraints/stc_tile_views.sdc
TILE_ENVIRONMENT_SDC := constraints/stc_tile_drivers.sdc constraints/stc_tile_loads.sdc
TILE_FLOW_SDC_FILES := $(TILE_FLOW_SDC) $(TILE_ENVIRONMENT_SDC) $(TILE_SDC_COMMON)

# Synthesis
export TILE_SYNTH_PERIOD := 889
export TILE_SYNTH_ARGS ?= -extra-map +/choices/kogge-stone.v

# Floorplan
# The core holds the synthesized cells at 58%, with margins of two rows and
# ten sites to the die edge for the pins.
export TILE_UTILIZATION := 0.58
export TILE_CORE_MARGIN_X := 0.540
export TILE_CORE_MARGIN_Y := 0.540
export TILE_TAP_DISTANCE := 25
export TILE_TAP_LIMIT := 30

# Pins keep TILE_PIN_CORNER um from the corners, and the side pins take the
# middle half of the east and west edges, beside the link registers.
export TILE_PIN_LENGTH := 0.192
export TILE_PIN_CORNER := 1.0
export TILE_SIDE_PIN_SPAN := 0.5

# Power grid
export TILE_PDN_M5_WIDTH := 0.12
export TILE_PDN_M5_SPACING := 0.072
export TILE_PDN_M5_PITCH := 5.4
export TILE_PDN_M5_OFFSET := 0.300
export TILE_PDN_M6_WIDTH := 0.288
export TILE_PDN_M6_SPACING := 0.096
export TILE_PDN_M6_PITCH := 5.4
export TILE_PDN_M6_OFFSET := 0.513

# Placement and scan
# Timing-driven placement keeps its repair buffers while the overflow is
# below TILE_GPL_KEEP_RESIZE. With 0 it only weights nets, which left the
# placed tile 130 ps worse.
export TILE_PLACE_DENSITY := 0.65
export TILE_PLACE_PADDING := 0
export TILE_GPL_KEEP_RESIZE ?= 1.0
export SCAN_CHAINS := 2
export SCAN_STRIPE_UM := 5.0
export TILE_SPARE_BIN_UM := 11

# Clock tree
# Leaves drive up to TILE_CTS_LEAF_SINKS registers and trunk buffers up to
# TILE_CTS_TRUNK_SINKS clock gates. Root, trunk and branch buffers are LVT,
# as in the top's tree, and the leaves SLVT BUFx6f. A tree in LVT throughout
# took the insertion delay at SS to the tile's 200 ps, and BUFx12f leaves
# cost 0.1 mW a tile more (runs/power.rst).
export TILE_CTS_LEAF_SINKS := 42
export TILE_CTS_TRUNK_SINKS := 12
export TILE_CTS_ROOT_CELL := BUFx24_ASAP7_75t_L
export TILE_CTS_TRUNK_CELL := BUFx16f_ASAP7_75t_L
export TILE_CTS_BRANCH_CELL := BUFx24_ASAP7_75t_L
export TILE_CTS_LEAF_CELL := BUFx6f_ASAP7_75t_SL
export TILE_CTS_GATE_MATCH_CELL := BUFx4_ASAP7_75t_L

# Timing repair, after the tree and on the global routes (ps)
export TILE_SETUP_MARGIN := 10
export TILE_HOLD_MARGIN := 15
export TILE_EDGE_HOLD_MARGIN := 6

# Hold cells
# HB1 comes in steps as fine as a BUFx2's. HB2 and up cost the link and
# pixel inputs too much of their setup budget at SS, and HB4 stalled repair.
export TILE_HOLD_CELLS := HB1xp67_ASAP7_75t_R

# Threshold recovery on the extracted routes keeps this setup margin (ps)
export TILE_VT_MARGIN_PS := 10

# Routing
# Signals use M2 to M6 inside the tile, and the top keeps M7. Clock nets go
# on M5 and M6, as their parasitic estimate assumes.
export TILE_SIGNAL_LAYERS := M2-M6
export TILE_CLOCK_LAYERS := M5-M6
export TILE_GRT_ADJUSTMENT := 0.25

# Fill comes in every threshold flavour, since the placer matches the fill
# to the implant of the cells beside it.
TILE_FILL_MASTERS := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export TILE_FILL_CELLS := $(foreach vt,$(REPAIR_VT),$(foreach cell,$(TILE_FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))

# Settings that each stage reads
TILE_SYNTH_ENV := TILE_RTL_TOP RTL_DIR SYNTH_LIBS SYNTH_DFF_LIB DONT_USE_CELLS TIE_HI_CELL TIE_LO_CELL \
  PORT_BUFFER_CELL TILE_SYNTH_PERIOD TILE_SYNTH_ARGS
TILE_OPENROAD_ENV := LIBS_SS TECH_LEF CELL_LEFS DONT_USE_CELLS PLATFORM_RC_TCL CLOCK_WIRE_LAYER
TILE_FLOORPLAN_ENV := $(TILE_OPENROAD_ENV) TRACKS_TCL SITE TAP_CELL NUM_TILES CLUSTER_ASPECT \
  CLUSTER_COLUMN_CHANNEL_UM CLUSTER_ROW_CHANNEL_UM CLUSTER_NORTH_STRIP_UM CLUSTER_SOUTH_STRIP_UM \
  CLUSTER_SIDE_MARGIN_UM TILE_UTILIZATION TILE_CORE_MARGIN_X TILE_CORE_MARGIN_Y TILE_TAP_DISTANCE TILE_TAP_LIMIT \
  TILE_PIN_LENGTH TILE_PIN_CORNER TILE_SIDE_PIN_SPAN TILE_PDN_M5_WIDTH TILE_PDN_M5_SPACING \
  TILE_PDN_M5_PITCH TILE_PDN_M5_OFFSET TILE_PDN_M6_WIDTH TILE_PDN_M6_SPACING TILE_PDN_M6_PITCH \
  TILE_PDN_M6_OFFSET
TILE_PDN_ENV := $(TILE_OPENROAD_ENV) TILE_PDN_M5_WIDTH TILE_PDN_M5_SPACING TILE_PDN_M5_PITCH \
  TILE_PDN_M5_OFFSET TILE_PDN_M6_WIDTH TILE_PDN_M6_SPACING TILE_PDN_M6_PITCH TILE_PDN_M6_OFFSET
TILE_GLOBAL_PLACE_ENV := $(TILE_OPENROAD_ENV) TILE_FLOW_SDC TILE_PLACE_DENSITY TILE_PLACE_PADDING TILE_GPL_KEEP_RESIZE SCAN_CHAINS \
  SCAN_STRIPE_UM SCAN_MAX_CHAIN
TILE_PLACE_ENV := $(TILE_OPENROAD_ENV) TILE_FUNC_SDC $(SPARE_ENV) TILE_SPARE_BIN_UM
TILE_CTS_ENV := $(TILE_OPENROAD_ENV) LIBS_FF TILE_FLOW_SDC TILE_CTS_LEAF_SINKS TILE_CTS_TRUNK_SINKS \
  TILE_CTS_ROOT_CELL TILE_CTS_TRUNK_CELL TILE_CTS_BRANCH_CELL TILE_CTS_LEAF_CELL TILE_CTS_GATE_MATCH_CELL \
  TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_EDGE_HOLD_MARGIN TILE_HOLD_CELLS
TILE_GLOBAL_ROUTE_ENV := $(TILE_OPENROAD_ENV) LIBS_FF TILE_FLOW_SDC TILE_SIGNAL_LAYERS TILE_CLOCK_LAYERS \
  TILE_GRT_ADJUSTMENT TILE_FILL_CELLS TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_EDGE_HOLD_MARGIN TILE_HOLD_CELLS
TILE_DETAIL_ROUTE_ENV := TECH_LEF CELL_LEFS TILE_SIGNAL_LAYERS TILE_CLOCK_LAYERS
TILE_POWER_ENV := $(TILE_OPENROAD_ENV) LIBS_FF TILE_FLOW_SDC TILE_VT_MARGIN_PS VT_RECOVER_ROUNDS_PS VT_RECOVER_LVT_ROUNDS_PS
TILE_FINAL_ENV := $(TILE_OPENROAD_ENV) LIBS_FF TILE_FLOW_SDC RCX_RULES
TILE_GDS_ENV := KLAYOUT_TECH TECH_LEF CELL_LEFS CELL_GDS
TILE_VIEW_ENV := $(TILE_OPENROAD_ENV) LIBS_TT LIBS_FF

.PHONY: tile-synth tile-floorplan tile-pdn tile-global-place tile-place tile-cts tile-global-route tile-detail-route tile-power tile-final tile-gds tile-views tile-image ci-tile tile-pin-doc tile-clean

tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-global-place: $(TILE_DIR)/4_1_global_place.odb
tile-place: $(TILE_DIR)/4_place.odb
tile-cts: $(TILE_DIR)/5_cts.odb
tile-global-route: $(TILE_DIR)/6_1_global_route.odb
tile-detail-route: $(TILE_DIR)/6_2_detail_route.odb
tile-power: $(TILE_DIR)/6_3_power.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-gds: $(TILE_DIR)/6_final.gds
tile-views: $(TILE_VIEWS)/$(TILE).lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/$(TILE)_$(corner).lib)
tile-image: $(TILE_DIR)/6_final.png $(TILE_DIR)/6_final_spares.png

# Stamps
# A stamp holds the hashes of a stage's inputs and the values of its
# settings. It is rewritten only when one of them changes, and the stage
# depends on the stamp alone, so dates in a fresh checkout rerun nothing.
$(TILE_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ --files $(TILE_RTL_FILES) flow/tile/synth.tcl --env $(TILE_SYNTH_ENV)

$(TILE_DIR)/2_floorplan.stamp: $(TILE_DIR)/1_synth.v FORCE
	@$(STAMP) $@ --files $< flow/tile/floorplan.tcl flow/tile/pin_plan.tcl flow/common/scan_swap.tcl \
	  flow/common/liberty.tcl $(TILE_FLOW_SDC_FILES) --env $(TILE_FLOORPLAN_ENV)

$(TILE_DIR)/3_pdn.stamp: $(TILE_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $< flow/tile/pdn.tcl flow/common/liberty.tcl --env $(TILE_PDN_ENV)

$(TILE_DIR)/4_1_global_place.stamp: $(TILE_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ --files $< flow/tile/global_place.tcl flow/common/scan_stitch.tcl flow/common/liberty.tcl \
	  flow/common/design_setup.tcl $(TILE_FLOW_SDC_FILES) --env $(TILE_GLOBAL_PLACE_ENV)

$(TILE_DIR)/4_place.stamp: $(TILE_DIR)/4_1_global_place.odb FORCE
	@$(STAMP) $@ --files $< flow/tile/place.tcl flow/common/spare_cells.tcl flow/common/liberty.tcl \
	  flow/common/design_setup.tcl $(TILE_FLOW_SDC_FILES) $(TILE_FUNC_SDC) --env $(TILE_PLACE_ENV)

$(TILE_DIR)/5_cts.stamp: $(TILE_DIR)/4_place.odb FORCE
	@$(STAMP) $@ --files $< flow/tile/cts.tcl flow/tile/clock_tree.tcl flow/tile/repair.tcl flow/tile/stage_report.tcl \
	  flow/common/corners.tcl flow/common/design_setup.tcl $(TILE_FLOW_SDC_FILES) --env $(TILE_CTS_ENV)

$(TILE_DIR)/6_1_global_route.stamp: $(TILE_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ --files $< flow/tile/global_route.tcl flow/tile/repair.tcl flow/tile/stage_report.tcl \
	  flow/common/corners.tcl flow/common/design_setup.tcl $(TILE_FLOW_SDC_FILES) --env $(TILE_GLOBAL_ROUTE_ENV)

$(TILE_DIR)/6_2_detail_route.stamp: $(TILE_DIR)/6_1_global_route.odb FORCE
	@$(STAMP) $@ --files $< flow/tile/detail_route.tcl --env $(TILE_DETAIL_ROUTE_ENV)

$(TILE_DIR)/6_2_detail_route.spef.stamp: $(TILE_DIR)/6_2_detail_route.odb FORCE
	@$(STAMP) $@ --files $< flow/common/extract.tcl --env RCX_RULES

$(TILE_DIR)/6_3_power.stamp: $(TILE_DIR)/6_2_detail_route.spef FORCE
	@$(STAMP) $@ --files $(TILE_DIR)/6_2_detail_route.odb $< flow/tile/power.tcl flow/common/vt_recover.tcl \
	  flow/common/corners.tcl flow/common/design_setup.tcl $(TILE_FLOW_SDC_FILES) --env $(TILE_POWER_ENV)

$(TILE_DIR)/6_final.stamp: $(TILE_DIR)/6_3_power.odb FORCE
	@$(STAMP) $@ --files $< flow/tile/final.tcl flow/tile/stage_report.tcl flow/common/corners.tcl \
	  flow/common/design_setup.tcl $(TILE_FLOW_SDC_FILES) --env $(TILE_FINAL_ENV)

$(TILE_DIR)/6_final.gds.stamp: $(TILE_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(TILE_DIR)/6_final.def --env $(TILE_GDS_ENV)

$(TILE_DIR)/views.stamp: $(TILE_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $< $(TILE_DIR)/6_final.spef flow/tile/abstract.tcl flow/tile/timing_model.tcl flow/common/liberty.tcl \
	  flow/common/design_setup.tcl $(TILE_VIEW_SDC) $(TILE_SDC_COMMON) --env $(TILE_VIEW_ENV)

# Stages
$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.stamp
	@mkdir -p $(TILE_LOGS)
	@echo "tile synthesis"
	@$(YOSYS) -q -l $(TILE_LOGS)/1_synth.log -c flow/tile/synth.tcl > /dev/null \
	  || { tail -20 $(TILE_LOGS)/1_synth.log; echo "FAILED: tile synthesis, see $(TILE_LOGS)/1_synth.log"; exit 1; }
	@cat $(TILE_DIR)/1_synth.rpt

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.stamp
	$(call run_openroad,flow/tile/floorplan.tcl,$(TILE_LOGS)/2_floorplan.log,floorplan:|pin plan:|scan swap:)

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/3_pdn.stamp
	$(call run_openroad,flow/tile/pdn.tcl,$(TILE_LOGS)/3_pdn.log,PSM-|PDN-0001)

$(TILE_DIR)/4_1_global_place.odb: $(TILE_DIR)/4_1_global_place.stamp
	$(call run_openroad,flow/tile/global_place.tcl,$(TILE_LOGS)/4_1_global_place.log,scan stitch:|^worst slack|^tns)

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/4_place.stamp
	$(call run_openroad,flow/tile/place.tcl,$(TILE_LOGS)/4_place.log,^[a-z_]+ -?[0-9.]+$$|utilization)

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/5_cts.stamp
	$(call run_openroad,flow/tile/cts.tcl,$(TILE_LOGS)/5_cts.log,^clock tree:|^[a-z_0-9]+ -?[0-9.]+$$)

$(TILE_DIR)/6_1_global_route.odb: $(TILE_DIR)/6_1_global_route.stamp
	$(call run_openroad,flow/tile/global_route.tcl,$(TILE_LOGS)/6_1_global_route.log,^[a-z_0-9]+ -?[0-9.]+$$)

$(TILE_DIR)/6_2_detail_route.odb: $(TILE_DIR)/6_2_detail_route.stamp
	$(call run_openroad,flow/tile/detail_route.tcl,$(TILE_LOGS)/6_2_detail_route.log,^drc_violations)

$(TILE_DIR)/6_2_detail_route.spef: $(TILE_DIR)/6_2_detail_route.spef.stamp
	$(call run_openroad,flow/common/extract.tcl,$(TILE_LOGS)/6_2_extract.log,ERROR,\
	  EXTRACT_DB=$(TILE_DIR)/6_2_detail_route.odb EXTRACT_SPEF=$@)

$(TILE_DIR)/6_3_power.odb: $(TILE_DIR)/6_3_power.stamp
	$(call run_openroad,flow/tile/power.tcl,$(TILE_LOGS)/6_3_power.log,^vt recover:|^worst)

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/6_final.stamp
	$(call run_openroad,flow/tile/final.tcl,$(TILE_LOGS)/6_final.log,^[a-z_0-9]+ -?[0-9.]+$$)

# GDS
# KLayout reads the DEF with a run-time copy of the platform's technology
# file, whose LEF paths count from the DEF's folder, and merges the cells'
# GDS. Pins go on datatype 251 and labels on datatype 2, by that file.
$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.gds.stamp
	@mkdir -p $(TILE_DIR)/klayout
	@echo "klayout def2stream"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(TILE_DIR)/klayout/stc_tile.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(TILE_DIR)
	@klayout -zz -rd design_name=$(TILE) -rd in_def=$(TILE_DIR)/6_final.def -rd "in_files=$(CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(TILE_DIR)/6_final.tmp.gds -rd tech_file=$(TILE_DIR)/klayout/stc_tile.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/6_final_gds.log; echo "FAILED: GDS, see $(TILE_LOGS)/6_final_gds.log"; exit 1; }
	@grep -E 'ERROR|WARNING' $(TILE_LOGS)/6_final_gds.log || true
	@mv $(TILE_DIR)/6_final.tmp.gds $@

# Picture of the routed tile, with its signal and clock wires
$(TILE_DIR)/6_final.png.stamp: $(TILE_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(TILE_DIR)/6_final.def flow/common/layout_image.py

$(TILE_DIR)/6_final.png: $(TILE_DIR)/6_final.png.stamp
	@echo "klayout flow/common/layout_image.py"
	@klayout -zz -r flow/common/layout_image.py -rd def_file=$(TILE_DIR)/6_final.def \
	  -rd "lef_files=$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd image_file=$@ -rd width=2000 -rd wires=1 \
	  > $(TILE_LOGS)/6_final_image.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/6_final_image.log; echo "FAILED: tile image, see $(TILE_LOGS)/6_final_image.log"; exit 1; }

# The same without wires, with a marker on each spare set
$(TILE_DIR)/6_final_spares.png: $(TILE_DIR)/6_final.png.stamp
	@echo "klayout flow/common/layout_image.py, spares"
	@klayout -zz -r flow/common/layout_image.py -rd def_file=$(TILE_DIR)/6_final.def \
	  -rd "lef_files=$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd image_file=$@ -rd width=2000 -rd spares=1 -rd spare_marker_um=2 \
	  > $(TILE_LOGS)/6_final_spares_image.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/6_final_spares_image.log; echo "FAILED: tile spares image, see $(TILE_LOGS)/6_final_spares_image.log"; exit 1; }

# Views for the top level
$(TILE_VIEWS)/$(TILE).lef: $(TILE_DIR)/views.stamp
	@mkdir -p $(TILE_VIEWS)
	$(call run_openroad,flow/tile/abstract.tcl,$(TILE_LOGS)/views_lef.log,WARNING,VIEW_FILE=$@)

$(TILE_VIEWS)/$(TILE)_%.lib: $(TILE_DIR)/views.stamp
	@mkdir -p $(TILE_VIEWS)
	$(call run_openroad,flow/tile/timing_model.tcl,$(TILE_LOGS)/views_$*.log,WARNING,VIEW_FILE=$@ CORNER=$(TILE_CORNER_$*))

TILE_CORNER_ss := SS
TILE_CORNER_tt := TT
TILE_CORNER_ff := FF

# Landing check through global placement
CI_TILE_MODES := func shift flow
CI_TILE_SDC_DIR ?= constraints
ci-tile: $(TILE_DIR)/4_1_global_place.odb
	@for mode in $(CI_TILE_MODES); do \
	  echo "ci-tile: $$mode"; \
	  CHECK_DB=$< CHECK_SDC=$(CI_TILE_SDC_DIR)/stc_tile_$$mode.sdc CHECK_MODE=$$mode \
	    $(OPENROAD_RUN) flow/common/ci_checks.tcl > $(TILE_LOGS)/ci_$$mode.log 2>&1 \
	    || { grep -E '^(check|Error)' $(TILE_LOGS)/ci_$$mode.log; \
	         echo "CI FAILED: stc_tile $$mode, see $(TILE_LOGS)/ci_$$mode.log"; exit 1; }; \
	  grep -E '^check' $(TILE_LOGS)/ci_$$mode.log; \
	done
	@echo "ci-tile: stc_tile passed through global placement"

# Pin plan document, generated from the floorplan's table
tile-pin-doc: $(TILE_DIR)/2_floorplan.odb
	$(PYTHON) flow/tile/pin_plan_doc.py $(TILE_DIR)/pin_plan.csv $(TILE_DIR)/2_floorplan.rpt doc/pin_plan.rst

tile-clean:
	rm -rf $(TILE_DIR)

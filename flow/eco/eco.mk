# Release 1.3: configuration lock as a metal-only change on the routed top

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/stc_parser.patch eco/model.patch eco/testbench.patch)

.PHONY: eco-src eco-build

# Everything that the ECO's sign-off and checks read
eco-build: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v $(ECO_DIR)/6_final_eco.png

# Patched sources
# The copy holds the RTL, testbench, model and cases of release 1.2 with the
# patches applied, and the patched model writes every case into the copy.
eco-src: $(ECO_SRC)/done

$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ --files $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex)

$(ECO_SRC)/done: $(ECO_DIR)/src.stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch \
	    || { echo "FAILED: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	@touch $@

# The patched testbench on the patched RTL, for CI: a patch that no longer
# applies or passes fails here
.PHONY: check-bench-lock
check-bench-lock: eco-src
	$(SIGNOFF) run signoff/cesme_stc_lock.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(CHECK_DIR)/cesme_stc_lock_bench

# Synthesis of the patched RTL
# The top's own script on the patched copy gives the netlist that
# equivalence compares with the ECO's layout, and the changed cones that the
# patch is drawn from.
ECO_SYNTH_ENV := SYNTH_LIBS SYNTH_DFF_LIB DONT_USE_CELLS TIE_HI_CELL TIE_LO_CELL PORT_BUFFER_CELL TOP_SYNTH_PERIOD

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.stamp: $(ECO_SRC)/done FORCE
	@$(STAMP) $@ --files $(wildcard $(ECO_SRC)/rtl/*.sv) flow/top/synth.tcl --env $(ECO_SYNTH_ENV)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco synthesis"
	@TOP_DIR=$(ECO_DIR) RTL_DIR=$(ECO_SRC)/rtl TOP_RTL=$(ECO_SRC)/rtl/cesme_stc.sv \
	  $(YOSYS) -q -l $(ECO_DIR)/logs/1_synth.log -c flow/top/synth.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/1_synth.log; echo "FAILED: eco synthesis, see $(ECO_DIR)/logs/1_synth.log"; exit 1; }
	@grep -E 'cells$$|Chip area|sequential' $(ECO_DIR)/1_synth_stat.rpt

# Edits on release 1.2's final database
export ECO_DIR
export ECO_START_DB := $(TOP_DIR)/6_final.odb
export ECO_START_CHAINS := $(TOP_DIR)/scan_chains.txt

.PHONY: eco-edit
eco-edit: $(ECO_DIR)/7_1_edit.odb

$(ECO_DIR)/7_1_edit.stamp: $(ECO_START_DB) FORCE
	@$(STAMP) $@ --files $(ECO_START_DB) $(ECO_START_CHAINS) flow/eco/edit.tcl

$(ECO_DIR)/7_1_edit.odb: $(ECO_DIR)/7_1_edit.stamp
	$(call run_openroad,flow/eco/edit.tcl,$(ECO_DIR)/logs/7_1_edit.log,^eco:)

# Route of the changed nets, every other net held
# A round routes the nets in a scratch session, splices them into the edited
# DEF and runs the router's DRC over their region. A held net that breaks a
# rule beside a new wire joins the routed nets in the next round.
ECO_ROUTE_ENV := TECH_LEF CELL_LEFS TILE_LEF TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_GRT_ADJUSTMENT ECO_ROUTE_ROUNDS
export ECO_ROUTE_ROUNDS := 3

.PHONY: eco-route
eco-route: $(ECO_DIR)/7_3_merged.def

$(ECO_DIR)/7_2_route.stamp: $(ECO_DIR)/7_1_edit.odb FORCE
	@$(STAMP) $@ --files $(ECO_DIR)/7_1_edit.def $(ECO_DIR)/changed_nets.txt flow/eco/route.py flow/eco/route_loop.py \
	  flow/eco/merge.py flow/eco/route_check.tcl --env $(ECO_ROUTE_ENV)

$(ECO_DIR)/7_3_merged.def: $(ECO_DIR)/7_2_route.stamp
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@echo "eco route rounds"
	@OPENROAD=$(OPENROAD) $(PYTHON) flow/eco/route_loop.py

# Hold margin of the patch's paths at FF on the extracted wires
export ECO_HOLD_MARGIN_PS := 5
ECO_FINAL_ENV := $(TOP_FINAL_ENV) TILE_LEF TOP_FLOW_SDC ECO_HOLD_MARGIN_PS

.PHONY: eco-final eco-gds
eco-final: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/7_3_merged.def FORCE
	@$(STAMP) $@ --files $< $(ECO_DIR)/used_spares.txt $(TILE_LIB_SS) $(TILE_LIB_FF) flow/eco/final.tcl \
	  flow/top/clock_arrival.tcl flow/top/stage_report.tcl flow/top/endpoint_slack.tcl flow/common/corners.tcl \
	  flow/common/design_setup.tcl $(TOP_FLOW_SDC) --env $(ECO_FINAL_ENV)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	$(call run_openroad,flow/eco/final.tcl,$(ECO_DIR)/logs/6_final.log,^[a-z_0-9]+ -?[0-9.]+( -?[0-9.]+)?$$,TOP_DIR=$(ECO_DIR))

# GDS, as the top's is streamed
$(ECO_DIR)/6_final.gds.stamp: $(ECO_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(ECO_DIR)/6_final.def $(TILE_LEF) $(TILE_GDS) --env $(TOP_GDS_ENV)

eco-gds: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.gds.stamp
	@mkdir -p $(ECO_DIR)/klayout
	@echo "klayout def2stream, eco"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(ECO_DIR)/klayout/cesme_stc.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) --reference-dir $(ECO_DIR)
	@klayout -zz -rd design_name=cesme_stc -rd in_def=$(ECO_DIR)/6_final.def -rd "in_files=$(CELL_GDS) $(TILE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(ECO_DIR)/6_final.tmp.gds -rd tech_file=$(ECO_DIR)/klayout/cesme_stc.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/6_final_gds.log; echo "FAILED: GDS, see $(ECO_DIR)/logs/6_final_gds.log"; exit 1; }
	@grep -E 'ERROR|WARNING' $(ECO_DIR)/logs/6_final_gds.log || true
	@mv $(ECO_DIR)/6_final.tmp.gds $@

# Sign-off of the ECO
# The early probe runs the logic and function checks that a first ECO
# database can fail on, ahead of the route's last settings.
ECO_PROBE_CHECKS := frozen,equiv,structure,rtl,gatesim

.PHONY: eco-probe signoff-lock
eco-probe: $(ECO_DIR)/6_final.odb $(ECO_DIR)/1_synth.v
	$(SIGNOFF) run signoff/cesme_stc_lock.toml --only $(ECO_PROBE_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/cesme_stc_lock_probe

signoff-lock: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v tile-views
	$(SIGNOFF) run signoff/cesme_stc_lock.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Picture of the ECO region, the used spares boxed and the changed wires in colour
.PHONY: eco-image
eco-image: $(ECO_DIR)/6_final_eco.png

$(ECO_DIR)/6_final_eco.png: $(ECO_DIR)/6_final.odb flow/eco/eco_image.py
	@echo "klayout flow/eco/eco_image.py"
	@klayout -zz -r flow/eco/eco_image.py -rd def_file=$(ECO_DIR)/6_final.def \
	  -rd "lef_files=$(abspath $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF))" -rd changed_file=$(ECO_DIR)/routed_nets.txt \
	  -rd spares_file=$(ECO_DIR)/used_spares.txt -rd image_file=$@ -rd width=3000 \
	  > $(ECO_DIR)/logs/6_final_eco_image.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/6_final_eco_image.log; echo "FAILED: eco image, see $(ECO_DIR)/logs/6_final_eco_image.log"; exit 1; }

# Landing checks: model, testbench, early sign-off and floorplan targets

CHECK_DIR := build/checks
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
FLOORPLAN_CHECK = $(OPENROAD) -python -no_init -no_splash -exit flow/checks/floorplan_targets.py

# Routing layers by level, from the specification's routing table
export TILE_MAX_ROUTING_LAYER ?= M6
export TOP_MAX_ROUTING_LAYER ?= M7
export TILE_START_UTILIZATION := $(TILE_UTILIZATION)

.PHONY: ci check-model check-bench check-mutants check-floorplan check-floorplan-tile check-floorplan-top \
  check-floorplan-bad check-floorplan-bad-top early early-tile early-top

CI_STEPS := check-model check-bench check-bench-lock ci-tile check-floorplan-tile check-floorplan-bad early-tile early-top \
  check-scan-tile check-reset-x check-reset-x-bad

# Each step stops make on a failure, so reaching the end means all passed
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

check-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Testbench on the RTL, and mutants once it passes
check-bench:
	$(SIGNOFF) run signoff/cesme_stc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/cesme_stc_bench
	$(SIGNOFF) run signoff/stc_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/stc_tile_bench

# Floorplan and scan targets of the placed levels
check-floorplan: check-floorplan-tile check-floorplan-top check-floorplan-bad check-floorplan-bad-top

check-floorplan-tile: $(TILE_DIR)/4_place.odb
	$(FLOORPLAN_CHECK) tile $< --floorplan $(TILE_DIR)/2_floorplan.odb

check-floorplan-top: $(TOP_DIR)/4_place.odb
	$(FLOORPLAN_CHECK) top $<

# Bad inputs of the floorplan check: label, level, fault, database, planted text
define floorplan_bad
	@mkdir -p $(CHECK_DIR)
	$(OPENROAD) -python -no_init -no_splash -exit tests/cases/break_floorplan.py $(2) $(3) $(4) $(CHECK_DIR)/bad_$(3).odb
	@if $(FLOORPLAN_CHECK) $(2) $(CHECK_DIR)/bad_$(3).odb $(if $(filter tile,$(2)),--floorplan $(TILE_DIR)/2_floorplan.odb) \
	    > $(CHECK_DIR)/bad_$(3).log 2>&1; then \
	  cat $(CHECK_DIR)/bad_$(3).log; echo "FAIL: the floorplan check passed $(1)"; exit 1; \
	fi
	@if ! grep -q 'floorplan targets $(2): FAIL' $(CHECK_DIR)/bad_$(3).log || ! grep -qF -- '$(5)' $(CHECK_DIR)/bad_$(3).log; then \
	  tail -5 $(CHECK_DIR)/bad_$(3).log; echo "FAIL: the floorplan check did not name the fault in $(1)"; exit 1; \
	fi
	@grep -m 3 -F -- '$(5)' $(CHECK_DIR)/bad_$(3).log
	@echo "floorplan check fails on $(1), as it must"
endef

# The tile's bad inputs: a pin half a track off, a spare input off its tie
# net, every spare set moved to one corner, and a spare flop in a chain
check-floorplan-bad: $(TILE_DIR)/4_place.odb
	$(call floorplan_bad,a tile with a pin off its track,tile,pin_off_track,$<,do not mirror)
	$(call floorplan_bad,a tile with a floating spare input,tile,spare_input_floating,$<,is not tied by its set)
	$(call floorplan_bad,a tile with its spare sets moved away,tile,spare_sets_moved,$<,um from the nearest)
	$(call floorplan_bad,a tile with a spare flop in a chain,tile,spare_on_chain,$<,spare flop spare_000_sdfhx1_0 is on chain)

# The top's bad input: one spare set moved from the middle of the north strip
check-floorplan-bad-top: $(TOP_DIR)/4_place.odb
	$(call floorplan_bad,a top with a spare set moved away,top,spare_set_moved,$<,um from the nearest)

# Constraints and taps before routing, on every level
early: early-tile early-top

early-tile: $(TILE_DIR)/4_1_global_place.odb
	$(SIGNOFF) run signoff/stc_tile.toml --early $< -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/stc_tile_early

early-top: $(TOP_DIR)/1_synth.v tile-views
	$(SIGNOFF) run signoff/cesme_stc.toml --early $< -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/cesme_stc_early

# Sign-off's DRC on every window of the top
# A run of sign-off's DRC checks a draw of the die's windows, and --seed
# draws others. drc-seeds plans seeds whose draws together cover the die,
# from the top's signal wires. drc-windows runs DRC_SEEDS side by side, each
# with DRC_JOBS cores into a folder of its own, and then tables the windows
# that the runs' clips show were checked. DRC_EXTRA_RUNS adds runs made
# before, as LABEL=FOLDER, and DRC_HAVE names their seeds for the plan.
# DRC_AT_ONCE runs go side by side, DRC_SCRIPT_JOBS processes plan and table.
# One run with 3 cores (seed 1 on the layout of run top-11) held up to 2.4 GB
# and took 125 CPU minutes, 44 minutes on a loaded machine.
DRC_RUNS_DIR ?= $(CHECK_DIR)/drc_runs
DRC_SEEDS ?=
DRC_JOBS ?= 3
DRC_AT_ONCE ?= 4
DRC_EXTRA_RUNS ?=
DRC_HAVE ?=
DRC_SEARCH ?= 200000
DRC_SCRIPT_JOBS ?= 3
DRC_WINDOWS_TABLE ?= runs/drc_windows.txt
DRC_TOP_DEF ?= $(TOP_DIR)/6_final.def
DRC_CONFIG ?= signoff/cesme_stc.toml
DRC_DESIGN ?= cesme_stc
DRC_WINDOWS = $(PYTHON) flow/checks/drc_windows.py --def $(DRC_TOP_DEF) --jobs $(DRC_SCRIPT_JOBS)
drc_runs = $(DRC_EXTRA_RUNS) $(foreach seed,$(1),seed$(seed)=$(DRC_RUNS_DIR)/seed$(seed))

# The plan puts the seed that alone draws the most windows last, so the
# bad-input run drops that one
DRC_BAD_DROP ?= $(lastword $(DRC_SEEDS))

.PHONY: drc-seeds drc-seed-runs drc-windows check-drc-windows check-drc-windows-bad

drc-seeds:
	@mkdir -p $(CHECK_DIR)
	$(OPENROAD_PYTHON) flow/checks/drc_seeds.py $(TOP_CHECK_DB) --design $(DRC_DESIGN) --seeds $(DRC_SEARCH) \
	  --jobs $(DRC_SCRIPT_JOBS) $(if $(DRC_HAVE),--have $(DRC_HAVE)) --out $(CHECK_DIR)/drc_seeds.txt

# A run's log sits beside its folder, since a run empties its folder first
drc-seed-runs:
	@test -n "$(DRC_SEEDS)" || { echo "FAIL: give DRC_SEEDS, as make drc-seeds prints them"; exit 1; }
	@mkdir -p $(DRC_RUNS_DIR)
	@printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_AT_ONCE) -I SEED sh -c \
	  '$(SIGNOFF) run $(DRC_CONFIG) --only drc -j $(DRC_JOBS) --seed SEED --out $(DRC_RUNS_DIR)/seedSEED \
	  > $(DRC_RUNS_DIR)/seedSEED.log 2>&1; status=$$?; \
	  echo "seed SEED: $$(grep -h "^SIGNOFF" $(DRC_RUNS_DIR)/seedSEED.log || echo "no verdict, exit $$status")"; exit $$status'

# The table reads each run's report, so a failed run fails it too
drc-windows:
	-$(MAKE) --no-print-directory drc-seed-runs
	$(MAKE) --no-print-directory check-drc-windows

check-drc-windows:
	$(call own_check,drc windows,$(OWN_LOGS)/drc_windows.log,\
	  $(DRC_WINDOWS) $(call drc_runs,$(DRC_SEEDS)) --out $(DRC_WINDOWS_TABLE))

# The coverage check must fail when one run is left out
check-drc-windows-bad:
	@echo "drc windows: leaving out seed $(DRC_BAD_DROP)"
	$(call own_check_bad,drc windows,$(OWN_LOGS)/drc_windows_bad.log,\
	  $(DRC_WINDOWS) $(call drc_runs,$(filter-out $(DRC_BAD_DROP),$(DRC_SEEDS))),windows not reached)


# Own checks (block kept by the cluster checks, up to the end of this file)
# The cluster targets that sign-off does not measure: flat timing, clock
# insertion and skew, SLVT share, neighbour links and pin alignment. Every
# input is a variable, so the checks run on the final databases by default
# and on earlier ones while those do not exist yet.

OWN_DIR := $(CHECK_DIR)/own
OWN_LOGS := $(OWN_DIR)/logs
OWN_THREADS ?= 4
OWN_TIMEOUT ?= 3600
STA ?= sta

# Inputs
TILE_CHECK_DB ?= $(TILE_DIR)/6_final.odb
TOP_CHECK_DB ?= $(TOP_DIR)/6_final.odb
TILE_CHECK_NETLIST ?= $(TILE_DIR)/6_final.v
TOP_CHECK_NETLIST ?= $(TOP_DIR)/6_final.v

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF a level serves both
# corners. The placement estimate is only for databases from before routing.
export PARASITICS_SOURCE ?= extract
TILE_CHECK_SPEF ?= $(OWN_DIR)/parasitics/$(TILE).spef
TOP_CHECK_SPEF ?= $(OWN_DIR)/parasitics/cesme_stc.spef
TILE_CHECK_SPEF_SS ?= $(TILE_CHECK_SPEF)
TILE_CHECK_SPEF_FF ?= $(TILE_CHECK_SPEF)
TOP_CHECK_SPEF_SS ?= $(TOP_CHECK_SPEF)
TOP_CHECK_SPEF_FF ?= $(TOP_CHECK_SPEF)

# Limits and budgets from the specification's clocking, cells and floorplan
CLOCK_MAX_INSERTION_PS := 595
CLOCK_MAX_SKEW_PS := 100
CLOCK_MAX_ADJACENT_PS := 15
CLOCK_TO_TILES_BUDGET_PS := 350
CLOCK_IN_TILES_BUDGET_PS := 200
SLVT_MAX_PCT := 25
LINK_MAX_RATIO := 1.5

# Clocks are propagated and links must be routed. Before the clock tree and
# routing exist, FLAT_CLOCKS = ideal and LINK_UNROUTED = estimate give the
# timing and link checks a first look.
FLAT_CLOCKS ?= propagated
LINK_UNROUTED ?= fail

FLAT_MODES := func shift
FLAT_CORNERS := SS FF

.PHONY: own-checks own-checks-bad own-floorplan check-flat-timing check-clock-tree check-slvt check-links \
  check-pins check-flat-timing-bad check-clock-tree-bad check-slvt-bad check-links-bad check-pins-bad \
  check-flat-classes check-flat-classes-bad flat-class-table check-scan-enable check-scan-enable-bad

own-checks: own-floorplan check-flat-timing check-scan-enable check-clock-tree check-slvt check-links check-pins

own-checks-bad: check-flat-timing-bad check-flat-classes-bad check-scan-enable-bad check-clock-tree-bad check-slvt-bad check-links-bad check-pins-bad

# Check run: label, log, command. The check's own lines are shown, and a
# check that stops before its verdict (crash, time-out, missing input) fails.
define own_check
	@mkdir -p $(OWN_LOGS)
	@status=0; timeout $(OWN_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
	grep -E '^([a-z]|FAIL|  )' $(2) || true; \
	if ! grep -qE '^$(1): (PASS|FAIL)' $(2); then \
	  tail -5 $(2); echo "$(1): FAIL (stopped with code $$status before its verdict, see $(2))"; exit 1; \
	fi; \
	exit $$status
endef

# Bad input run: label, log, command, text of the planted fault. It passes
# only when the check fails with its verdict and names that fault.
define own_check_bad
	@mkdir -p $(OWN_LOGS)
	@status=0; timeout $(OWN_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  grep -E '^$(1):' $(2); echo "FAIL: $(1) passed a deliberately bad input, see $(2)"; exit 1; \
	fi; \
	if ! grep -qE '^$(1): FAIL \(' $(2); then \
	  tail -5 $(2); echo "FAIL: $(1) stopped without its verdict on the bad input, see $(2)"; exit 1; \
	fi; \
	if ! grep -qF -- '$(4)' $(2); then \
	  grep -E '^(FAIL|$(1))' $(2) | head -20; echo "FAIL: $(1) failed on the bad input, but not on the planted fault"; exit 1; \
	fi; \
	grep -m 3 -F -- '$(4)' $(2); grep -E '^$(1): FAIL' $(2); \
	echo "$(1) fails on the bad input, as it must"
endef

# Floorplan targets on the final databases
own-floorplan:
	$(FLOORPLAN_CHECK) tile $(TILE_CHECK_DB) --floorplan $(TILE_DIR)/2_floorplan.odb
	$(FLOORPLAN_CHECK) top $(TOP_CHECK_DB)

# Liberty for OpenSTA
# Run-time copies of the kit's Liberty, unpacked. The ICG cells' clock arcs
# carry a condition on ENA and SE, under which OpenSTA passes no clock edge
# while shift holds SE at 1, so the copies drop it and shift is timed behind
# the clock gates too.
FLAT_LIB_DIR := $(OWN_DIR)/liberty
FLAT_LIBS_SS := $(addprefix $(FLAT_LIB_DIR)/,$(notdir $(LIBS_SS:.gz=)))
FLAT_LIBS_FF := $(addprefix $(FLAT_LIB_DIR)/,$(notdir $(LIBS_FF:.gz=)))
ICG_CONDITION := /when : "(ENA) + (!ENA \* SE)";/d

$(FLAT_LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	@gunzip -c $< | sed '$(ICG_CONDITION)' > $@.tmp
	@mv $@.tmp $@

$(FLAT_LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '$(ICG_CONDITION)' $< > $@.tmp
	@mv $@.tmp $@

# Parasitics of each level
PARASITICS_FILES := flow/checks/parasitics.tcl flow/common/liberty.tcl flow/common/design_setup.tcl
PARASITICS_ENV := PARASITICS_SOURCE LIBS_SS DONT_USE_CELLS PLATFORM_RC_TCL CLOCK_WIRE_LAYER
PARASITICS_RUN = PARASITICS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PARASITICS_SPEF=$@

$(OWN_DIR)/parasitics/$(TILE).stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --files $(TILE_CHECK_DB) $(PARASITICS_FILES) --env $(PARASITICS_ENV)

$(OWN_DIR)/parasitics/cesme_stc.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --files $(TOP_CHECK_DB) $(TILE_LIB_SS) $(PARASITICS_FILES) --env $(PARASITICS_ENV)

$(OWN_DIR)/parasitics/$(TILE).spef: $(OWN_DIR)/parasitics/$(TILE).stamp
	$(call run_openroad,flow/checks/parasitics.tcl,$(OWN_LOGS)/parasitics_$(TILE).log,^\[ERROR,\
	  $(PARASITICS_RUN) PARASITICS_DB=$(TILE_CHECK_DB) PARASITICS_EXTRA_LIBS=)

$(OWN_DIR)/parasitics/cesme_stc.spef: $(OWN_DIR)/parasitics/cesme_stc.stamp
	$(call run_openroad,flow/checks/parasitics.tcl,$(OWN_LOGS)/parasitics_cesme_stc.log,^\[ERROR,\
	  $(PARASITICS_RUN) PARASITICS_DB=$(TOP_CHECK_DB) PARASITICS_EXTRA_LIBS=$(TILE_LIB_SS))

# Flat cluster settings: corner, top SPEF, constraints, clocks
STA_RUN = $(STA) -no_init -no_splash -exit -threads $(OWN_THREADS)
flat_env = env FLAT_LIBS="$(FLAT_LIBS_$(1))" TILE_CHECK_NETLIST=$(TILE_CHECK_NETLIST) \
  TOP_CHECK_NETLIST=$(TOP_CHECK_NETLIST) TILE_CHECK_SPEF=$(TILE_CHECK_SPEF_$(1)) TOP_CHECK_SPEF=$(2) TOP=cesme_stc \
  FLAT_CORNER=$(1) FLAT_SDC=$(3) FLAT_CLOCKS=$(4)

# Flat timing, one mode and corner per session
check-flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-timing-$(mode)-$(corner)))

define flat_timing_rule
.PHONY: check-flat-timing-$(1)-$(2)
check-flat-timing-$(1)-$(2): $$(FLAT_LIBS_$(2)) $$(TILE_CHECK_SPEF_$(2)) $$(TOP_CHECK_SPEF_$(2))
	$$(call own_check,flat timing $(1) $(2),$$(OWN_LOGS)/flat_timing_$(1)_$(2).log,\
	  $$(call flat_env,$(2),$$(TOP_CHECK_SPEF_$(2)),constraints/cesme_stc_$(1).sdc,$$(FLAT_CLOCKS)) \
	  FLAT_MODE=$(1) FLAT_REPORT=$$(OWN_DIR)/flat_timing_$(1)_$(2).rpt $$(STA_RUN) flow/checks/flat_timing.tcl)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

# The flat timing check must fail on constraints with 1 ns of uncertainty
check-flat-timing-bad: $(FLAT_LIBS_FF) $(TILE_CHECK_SPEF_FF) $(TOP_CHECK_SPEF_FF)
	$(call own_check_bad,flat timing func FF,$(OWN_LOGS)/flat_timing_bad.log,\
	  $(call flat_env,FF,$(TOP_CHECK_SPEF_FF),tests/cases/flat_timing_uncertain.sdc,$(FLAT_CLOCKS)) \
	  FLAT_MODE=func FLAT_REPORT=$(OWN_DIR)/flat_timing_bad.rpt $(STA_RUN) flow/checks/flat_timing.tcl,hold WNS -)

# Flat timing by path class, one mode and corner per session
FLAT_CLASS_LIST ?= flow/checks/path_classes.txt

check-flat-classes: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-classes-$(mode)-$(corner)))

define flat_classes_rule
.PHONY: check-flat-classes-$(1)-$(2)
check-flat-classes-$(1)-$(2): $$(FLAT_LIBS_$(2)) $$(TILE_CHECK_SPEF_$(2)) $$(TOP_CHECK_SPEF_$(2))
	$$(call own_check,flat classes $(1) $(2),$$(OWN_LOGS)/flat_classes_$(1)_$(2).log,\
	  $$(call flat_env,$(2),$$(TOP_CHECK_SPEF_$(2)),constraints/cesme_stc_$(1).sdc,$$(FLAT_CLOCKS)) \
	  FLAT_MODE=$(1) FLAT_CLASSES="$$(FLAT_CLASS_LIST)" FLAT_REPORT=$$(OWN_DIR)/flat_classes_$(1)_$(2).rpt \
	  $$(STA_RUN) flow/checks/flat_classes.tcl)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_classes_rule,$(mode),$(corner)))))

# The class check must fail on constraints with 1 ns of uncertainty, in every
# class, and on a class for a seventeenth tile, which matches nothing
check-flat-classes-bad: $(FLAT_LIBS_FF) $(TILE_CHECK_SPEF_FF) $(TOP_CHECK_SPEF_FF)
	$(call own_check_bad,flat classes func FF,$(OWN_LOGS)/flat_classes_bad.log,\
	  $(call flat_env,FF,$(TOP_CHECK_SPEF_FF),tests/cases/flat_timing_uncertain.sdc,$(FLAT_CLOCKS)) \
	  FLAT_MODE=func FLAT_CLASSES="$(FLAT_CLASS_LIST) tests/cases/path_classes_unmatched.txt" \
	  FLAT_REPORT=$(OWN_DIR)/flat_classes_bad.rpt $(STA_RUN) flow/checks/flat_classes.tcl,class seventeenth tile matches no setup)
	@grep -E '^FAIL: class neighbour links: worst hold -' $(OWN_LOGS)/flat_classes_bad.log \
	  || { echo "FAIL: flat classes passed the neighbour links' hold with 1 ns of uncertainty"; exit 1; }

# scan_en timing at every scan enable pin in shift, in the tile alone, in the
# top level with the tiles as their views and in the flat cluster, one corner
# per session
SCAN_ENABLE_LEVELS := tile top flat
SCAN_ENABLE_SDC_tile := constraints/$(TILE)_shift.sdc
SCAN_ENABLE_SDC_top := constraints/cesme_stc_shift.sdc
SCAN_ENABLE_SDC_flat := constraints/cesme_stc_shift.sdc

check-scan-enable: $(foreach level,$(SCAN_ENABLE_LEVELS),$(foreach corner,$(FLAT_CORNERS),check-scan-enable-$(level)-$(corner)))

define scan_enable_rule
.PHONY: check-scan-enable-$(1)-$(2)
check-scan-enable-$(1)-$(2): $$(FLAT_LIBS_$(2)) $$(if $$(filter top,$(1)),,$$(TILE_CHECK_SPEF_$(2))) \
  $$(if $$(filter tile,$(1)),,$$(TOP_CHECK_SPEF_$(2)))
	$$(call own_check,scan enable $(1) shift $(2),$$(OWN_LOGS)/scan_enable_$(1)_$(2).log,\
	  $$(call flat_env,$(2),$$(TOP_CHECK_SPEF_$(2)),$$(SCAN_ENABLE_SDC_$(1)),$$(FLAT_CLOCKS)) SCAN_ENABLE_LEVEL=$(1) \
	  SCAN_ENABLE_TILE_LIB=$$(TILE_LIB_$(2)) FLAT_MODE=shift FLAT_REPORT=$$(OWN_DIR)/scan_enable_$(1)_$(2).rpt $$(STA_RUN) flow/checks/scan_enable.tcl)
endef
$(foreach level,$(SCAN_ENABLE_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(eval $(call scan_enable_rule,$(level),$(corner)))))

# The scan enable check must fail on shift constraints that hold scan_en at 1
check-scan-enable-bad: $(FLAT_LIBS_FF) $(TILE_CHECK_SPEF_FF)
	$(call own_check_bad,scan enable tile shift FF,$(OWN_LOGS)/scan_enable_bad.log,\
	  $(call flat_env,FF,$(TOP_CHECK_SPEF_FF),tests/cases/stc_tile_shift_scan_en_held.sdc,$(FLAT_CLOCKS)) \
	  SCAN_ENABLE_LEVEL=tile FLAT_MODE=shift FLAT_REPORT=$(OWN_DIR)/scan_enable_bad.rpt \
	  $(STA_RUN) flow/checks/scan_enable.tcl,enable pins are not timed)

# Class table of the four sessions for runs/. FLAT_CLASS_RUN names the run
# that made the databases, for the table's run line.
FLAT_CLASS_RUN ?=
FLAT_CLASS_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(OWN_DIR)/flat_classes_$(mode)_$(corner).rpt))

flat-class-table:
	$(PYTHON) flow/checks/flat_class_table.py --run '$(FLAT_CLASS_RUN)' --out runs/flat_classes.rst $(FLAT_CLASS_REPORTS)

# Endpoint slack of the flat cluster in the flow's constraints, setup at SS
# and hold at FF, beside the top's stages (flow/top/endpoint_compare.py)
.PHONY: flat-endpoints
flat-endpoints: $(foreach corner,$(FLAT_CORNERS),$(OWN_DIR)/flat_endpoints_$(corner).txt)

$(OWN_DIR)/flat_endpoints_%.txt: $(FLAT_LIBS_SS) $(FLAT_LIBS_FF) $(TILE_CHECK_SPEF) $(TOP_CHECK_SPEF) FORCE
	@mkdir -p $(OWN_LOGS)
	@$(call flat_env,$*,$(TOP_CHECK_SPEF),$(TOP_FLOW_SDC),$(FLAT_CLOCKS)) FLAT_MODE=flow FLAT_REPORT=$@ \
	  $(STA_RUN) flow/checks/flat_endpoints.tcl > $(OWN_LOGS)/flat_endpoints_$*.log 2>&1 \
	  || { tail -5 $(OWN_LOGS)/flat_endpoints_$*.log; echo "FAILED: flat endpoints $*"; exit 1; }
	@grep -E '^flat endpoints' $(OWN_LOGS)/flat_endpoints_$*.log

# Paths from tile outputs in the flat cluster, for the table beside sign-off's
# slack (flow/checks/tile_output_table.py)
.PHONY: flat-tile-outputs
flat-tile-outputs: $(foreach corner,$(FLAT_CORNERS),$(OWN_DIR)/flat_tile_outputs_$(corner).txt)

$(OWN_DIR)/flat_tile_outputs_%.txt: $(FLAT_LIBS_SS) $(FLAT_LIBS_FF) $(TILE_CHECK_SPEF) $(TOP_CHECK_SPEF) FORCE
	@mkdir -p $(OWN_LOGS)
	@$(call flat_env,$*,$(TOP_CHECK_SPEF),constraints/cesme_stc_func.sdc,$(FLAT_CLOCKS)) TILE=$(TILE) FLAT_REPORT=$@ \
	  $(STA_RUN) flow/checks/flat_tile_outputs.tcl > $(OWN_LOGS)/flat_tile_outputs_$*.log 2>&1 \
	  || { tail -5 $(OWN_LOGS)/flat_tile_outputs_$*.log; echo "FAILED: flat tile outputs $*"; exit 1; }
	@grep -E '^flat tile outputs' $(OWN_LOGS)/flat_tile_outputs_$*.log

# Clock insertion and skew, in functional mode with propagated clocks
CLOCK_ENV = CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) \
  CLOCK_MAX_ADJACENT_PS=$(CLOCK_MAX_ADJACENT_PS) CLOCK_TO_TILES_BUDGET_PS=$(CLOCK_TO_TILES_BUDGET_PS) \
  CLOCK_IN_TILES_BUDGET_PS=$(CLOCK_IN_TILES_BUDGET_PS)

check-clock-tree: $(foreach corner,$(FLAT_CORNERS),check-clock-tree-$(corner))

define clock_tree_rule
.PHONY: check-clock-tree-$(1)
check-clock-tree-$(1): $$(FLAT_LIBS_$(1)) $$(TILE_CHECK_SPEF_$(1)) $$(TOP_CHECK_SPEF_$(1))
	$$(call own_check,clock tree $(1),$$(OWN_LOGS)/clock_tree_$(1).log,\
	  $$(call flat_env,$(1),$$(TOP_CHECK_SPEF_$(1)),constraints/cesme_stc_func.sdc,propagated) $$(CLOCK_ENV) \
	  $$(STA_RUN) flow/checks/clock_tree.tcl)
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call clock_tree_rule,$(corner))))

# The clock check must fail when the wire into tile 3's clock pin has 100 kOhm
BAD_CLOCK_SPEF := $(OWN_DIR)/bad_clock_top.spef
check-clock-tree-bad: $(FLAT_LIBS_SS) $(TILE_CHECK_SPEF_SS) $(TOP_CHECK_SPEF_SS)
	$(PYTHON) tests/cases/break_clock_spef.py $(TOP_CHECK_SPEF_SS) $(BAD_CLOCK_SPEF) 'gen_tile[3].u_tile'
	$(call own_check_bad,clock tree SS,$(OWN_LOGS)/clock_tree_bad.log,\
	  $(call flat_env,SS,$(BAD_CLOCK_SPEF),constraints/cesme_stc_func.sdc,propagated) $(CLOCK_ENV) \
	  $(STA_RUN) flow/checks/clock_tree.tcl,FAIL: adjacent tiles apart)

# SLVT share per level and flat
SLVT_CHECK = $(PYTHON) flow/checks/slvt_share.py --tile $(TILE) --tiles $(NUM_TILES) --limit-pct $(SLVT_MAX_PCT)

check-slvt:
	$(call own_check,slvt share,$(OWN_LOGS)/slvt_share.log,$(SLVT_CHECK) $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST))

# The SLVT check must fail on a tile netlist that is half SLVT
check-slvt-bad:
	$(call own_check_bad,slvt share,$(OWN_LOGS)/slvt_share_bad.log,\
	  $(SLVT_CHECK) tests/cases/slvt_heavy_tile.v $(TOP_CHECK_NETLIST),FAIL: tile SLVT share)

# Neighbour links and pin alignment on the top level
OPENROAD_PYTHON = $(OPENROAD) -python -no_init -no_splash -exit -threads $(OWN_THREADS)
LINK_CHECK = $(OPENROAD_PYTHON) flow/checks/neighbour_links.py --tile $(TILE) --tiles $(NUM_TILES) \
  --max-ratio $(LINK_MAX_RATIO) --unrouted $(LINK_UNROUTED)
PIN_CHECK = $(OPENROAD_PYTHON) flow/checks/pin_alignment.py --tile $(TILE) --tiles $(NUM_TILES)

check-links:
	$(call own_check,neighbour links,$(OWN_LOGS)/neighbour_links.log,$(LINK_CHECK) $(TOP_CHECK_DB))

check-pins:
	$(call own_check,pin alignment,$(OWN_LOGS)/pin_alignment.log,$(PIN_CHECK) $(TOP_CHECK_DB))

# The link check must fail on a link rerouted through tile 2, and on a stall
# net shared by tiles 3 and 12
BAD_LINK_FAULT := tile 2/fwd_halo_out[0] to tile 3/fwd_halo_in[0]) leaves its column channel

check-links-bad:
	@mkdir -p $(OWN_DIR)
	$(OPENROAD_PYTHON) tests/cases/break_links.py links $(TOP_CHECK_DB) $(OWN_DIR)/bad_links.odb
	$(call own_check_bad,neighbour links,$(OWN_LOGS)/neighbour_links_bad.log,\
	  $(LINK_CHECK) $(OWN_DIR)/bad_links.odb,$(BAD_LINK_FAULT))
	@grep -E 'no planned link: .*tile 12/stall_in, tile 3/stall_in' $(OWN_LOGS)/neighbour_links_bad.log \
	  || { echo "FAIL: neighbour links missed the stall net shared by tiles 3 and 12"; exit 1; }

# The pin check must fail on tiles moved half a track
BAD_PIN_FAULT := 0.024 um apart in x across the row channel

check-pins-bad:
	@mkdir -p $(OWN_DIR)
	$(OPENROAD_PYTHON) tests/cases/break_links.py pins $(TOP_CHECK_DB) $(OWN_DIR)/bad_pins.odb
	$(call own_check_bad,pin alignment,$(OWN_LOGS)/pin_alignment_bad.log,$(PIN_CHECK) $(OWN_DIR)/bad_pins.odb,$(BAD_PIN_FAULT))

# Workload power by group, unit and idle clocking
# Each level is priced in its own session on its routed database, with the
# workload's activity, port drivers and loads, and the TT parasitics from
# that level's sign-off run. The table then holds the sums to sign-off's
# figures. The what-ifs swap cells in memory and ignore timing.
POWER_DIR ?= $(OWN_DIR)/power
POWER_LOGS = $(POWER_DIR)/logs
POWER_SIGNOFF_DIR ?= build/signoff
POWER_TOLERANCE_PCT ?= 1
POWER_TILE_ACTIVITY ?= $(POWER_SIGNOFF_DIR)/$(TILE)/activity/activity.tcl
POWER_TOP_ACTIVITY ?= $(POWER_SIGNOFF_DIR)/cesme_stc/activity/activity.tcl
POWER_TILE_REPORT ?= $(POWER_SIGNOFF_DIR)/$(TILE)/report.json
POWER_TOP_REPORT ?= $(POWER_SIGNOFF_DIR)/cesme_stc/report.json
# The what-ifs of release 1.0.1's record (runs/power.rst). They name the
# cells of that layout and fail on a layout without them, so they run only
# when given as POWER_WHATIFS_TILE and POWER_WHATIFS_TOP.
POWER_WHATIFS_TILE ?=
POWER_WHATIFS_TOP ?=
POWER_WHATIFS_TILE_1_0 := {flops_rvt {* SDFH*_L {_L$$} _R}} {clock_tree_lvt {clock_* *_SL {_SL$$} _L}} \
  {clock_leaf_bufx6f {clock_leaf* BUFx12f_* {^BUFx12f} BUFx6f}} {hold_hb1 {hold* BUFx2_* {^BUFx2} HB1xp67}} \
  {all_lvt_rvt {* *_L {_L$$} _R}} {all_rvt {* *_L {_L$$} _R} {* *_SL {_SL$$} _R}} \
  {flops_clock_hold {* SDFH*_L {_L$$} _R} {clock_* *_SL {_SL$$} _L} {clock_leaf* BUFx12f_* {^BUFx12f} BUFx6f} \
  {hold* BUFx2_* {^BUFx2} HB1xp67}}
POWER_WHATIFS_TOP_1_0 := {flops_rvt {* SDFH*_L {_L$$} _R}} {clock_tree_rvt {clock_* *_L {_L$$} _R}} \
  {strip_leaf_bufx4 {clock_strip_leaf* BUFx8_* {^BUFx8} BUFx4}} {hold_hb1 {hold* BUFx2_* {^BUFx2} HB1xp67}} \
  {all_lvt_rvt {* *_L {_L$$} _R}} {flops_clock_hold {* SDFH*_L {_L$$} _R} {clock_* *_L {_L$$} _R} \
  {clock_strip_leaf* BUFx8_* {^BUFx8} BUFx4} {hold* BUFx2_* {^BUFx2} HB1xp67}}

# Level: design, block Liberty, block cells, database, activity, what-ifs, output folder
power_rows = env POWER_DESIGN=$(1) POWER_LIBS="$(LIBS_TT)" POWER_BLOCK_LIBS="$(2)" POWER_BLOCKS="$(3)" \
  POWER_DB=$(4) POWER_SPEF=$(POWER_SIGNOFF_DIR)/$(1)/parasitics/TT.spef \
  POWER_PORTS=$(POWER_SIGNOFF_DIR)/$(1)/power/ports.sdc POWER_ACTIVITY=$(5) POWER_CLOCK_PORT=clk \
  POWER_WHATIFS='$(6)' POWER_OUT=$(7) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(OWN_THREADS) flow/checks/power_breakdown.tcl
POWER_TABLE = $(PYTHON) flow/checks/power_table.py --tiles $(NUM_TILES) --tolerance-pct $(POWER_TOLERANCE_PCT) \
  --tile-rows $(POWER_DIR)/$(TILE) --top-rows $(POWER_DIR)/cesme_stc --top-report $(POWER_TOP_REPORT)

.PHONY: power-breakdown power-rows-tile power-rows-top power-breakdown-bad

power-breakdown: power-rows-tile power-rows-top
	@mkdir -p $(POWER_LOGS)
	$(call own_check,power breakdown,$(POWER_LOGS)/power_breakdown.log,\
	  $(POWER_TABLE) --tile-report $(POWER_TILE_REPORT) --out $(POWER_DIR)/power_tables.rst)

power-rows-tile:
	@mkdir -p $(POWER_LOGS)
	$(call own_check,power rows $(TILE),$(POWER_LOGS)/power_rows_$(TILE).log,\
	  $(call power_rows,$(TILE),,,$(TILE_CHECK_DB),$(POWER_TILE_ACTIVITY),$(POWER_WHATIFS_TILE),$(POWER_DIR)/$(TILE)))

power-rows-top:
	@mkdir -p $(POWER_LOGS)
	$(call own_check,power rows cesme_stc,$(POWER_LOGS)/power_rows_cesme_stc.log,\
	  $(call power_rows,cesme_stc,$(TILE_LIB_TT),$(TILE),$(TOP_CHECK_DB),$(POWER_TOP_ACTIVITY),$(POWER_WHATIFS_TOP),$(POWER_DIR)/cesme_stc))

# The rows must fail on a tile activity file cut off in line 20001, and the
# table on a tile figure of sign-off's raised by 10%
POWER_BAD_DIR = $(POWER_DIR)/bad

power-breakdown-bad: power-breakdown
	@mkdir -p $(POWER_BAD_DIR)
	@{ head -n 20000 $(POWER_TILE_ACTIVITY); sed -n 20001p $(POWER_TILE_ACTIVITY) | cut -c1-40; } \
	  > $(POWER_BAD_DIR)/activity.tcl
	$(call own_check_bad,power rows $(TILE),$(POWER_LOGS)/power_rows_bad.log,\
	  $(call power_rows,$(TILE),,,$(TILE_CHECK_DB),$(POWER_BAD_DIR)/activity.tcl,,$(POWER_BAD_DIR)/$(TILE)),\
	  unparsed activity line 20001)
	@sed -E '0,/"power_mw": [0-9.]+/s//"power_mw": 5.577/' $(POWER_TILE_REPORT) > $(POWER_BAD_DIR)/report.json
	$(call own_check_bad,power breakdown,$(POWER_LOGS)/power_breakdown_bad.log,\
	  $(POWER_TABLE) --tile-report $(POWER_BAD_DIR)/report.json --out $(POWER_BAD_DIR)/power_tables.rst,\
	  sign-off reports 5.577 mW)

# Threshold recovery's slew guard
# A short recovery on the tile's routed database (6_2_detail_route.odb and
# its SPEF) runs the guard with the top's slew setting. The guard must pass
# there, and must stop the run with its error when one driver takes its
# weakest twin after the recovery (tests/cases/vt_weak_driver.tcl).
VT_GUARD_ROUNDS_PS ?= 400
VT_GUARD_TIMEOUT ?= 600
VT_GUARD_LOGS = $(CHECK_DIR)/vt_guard
vt_guard_run = env VT_GUARD_DB=$(TILE_DIR)/6_2_detail_route.odb VT_GUARD_SPEF=$(TILE_DIR)/6_2_detail_route.spef \
  VT_GUARD_MARGIN_PS=$(TILE_VT_MARGIN_PS) VT_GUARD_SLEW_PS=$(TOP_VT_RECOVER_SLEW_PS) \
  VT_RECOVER_ROUNDS_PS="$(VT_GUARD_ROUNDS_PS)" VT_RECOVER_LVT_ROUNDS_PS= VT_GUARD_PLANT=$(1) \
  timeout $(VT_GUARD_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(OWN_THREADS) flow/checks/vt_guard.tcl \
  > $(VT_GUARD_LOGS)/$(2).log 2>&1

.PHONY: check-vt-guard

check-vt-guard: $(TILE_DIR)/6_2_detail_route.spef
	@mkdir -p $(VT_GUARD_LOGS)
	@status=0; $(call vt_guard_run,,normal) || status=$$?; \
	grep -E '^vt (recover|guard):' $(VT_GUARD_LOGS)/normal.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^vt guard: PASS' $(VT_GUARD_LOGS)/normal.log; then \
	  tail -5 $(VT_GUARD_LOGS)/normal.log; \
	  echo "FAIL: the slew guard stopped with code $$status on the tile as it is, see $(VT_GUARD_LOGS)/normal.log"; exit 1; \
	fi
	@status=0; $(call vt_guard_run,tests/cases/vt_weak_driver.tcl,planted) || status=$$?; \
	grep -E '^vt guard:|^Error' $(VT_GUARD_LOGS)/planted.log || true; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL: the slew guard passed a driver swapped to its weakest twin, see $(VT_GUARD_LOGS)/planted.log"; exit 1; \
	fi; \
	if ! grep -q '^vt guard: planted ' $(VT_GUARD_LOGS)/planted.log \
	    || ! grep -qE '^Error: .*vt recover: [0-9]+ more pins over their slew limit$$' $(VT_GUARD_LOGS)/planted.log; then \
	  tail -5 $(VT_GUARD_LOGS)/planted.log; \
	  echo "FAIL: the planted run stopped with code $$status, but not by the slew guard on the planted swap"; exit 1; \
	fi; \
	echo "vt guard: fails on the planted swap, as it must"

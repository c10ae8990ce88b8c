# Hand-off views of both levels for chip integration, from their final
# databases
# The databases are handed off as they stand, so make handoff never starts a
# stage of the flow. HANDOFF_TILE_TARGET = tile-gds tile-views and
# HANDOFF_TOP_TARGET = top-gds bring them up to date first.

HANDOFF_DIR := build/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
HANDOFF_TILE_TARGET ?=
HANDOFF_TOP_TARGET ?=
HANDOFF_HEADER = $(PYTHON) flow/handoff/header.py

# Inputs
HANDOFF_TILE_DB ?= $(TILE_DIR)/6_final.odb
HANDOFF_TILE_GDS ?= $(TILE_DIR)/6_final.gds
HANDOFF_TILE_SPEF ?= $(TILE_DIR)/6_final.spef
HANDOFF_TOP_DB ?= $(TOP_DIR)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP_DIR)/6_final.gds
HANDOFF_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
HANDOFF_PIN_TABLE ?= $(TILE_DIR)/pin_plan.csv
HANDOFF_FLOORPLAN_REPORT ?= $(TILE_DIR)/2_floorplan.rpt
TOP_VIEW_SDC ?= constraints/cesme_stc_views.sdc

# Flat cluster timing reports, copied in as they are
HANDOFF_FLAT_REPORTS ?= $(OWN_DIR)/flat_classes_func_SS.rpt $(OWN_DIR)/flat_classes_func_FF.rpt \
  $(OWN_DIR)/flat_timing_func_SS.rpt $(OWN_DIR)/flat_timing_func_FF.rpt

# Constraint files that each level's mode files source
HANDOFF_TILE_SDC_FILES := $(TILE_SDC_COMMON) $(TILE_ENVIRONMENT_SDC)
HANDOFF_TOP_SDC_FILES := constraints/cesme_stc_common.sdc /opt/signoff/sdc.tcl

HANDOFF_SESSION_FILES := flow/common/liberty.tcl flow/common/corners.tcl flow/common/design_setup.tcl \
  flow/handoff/header.py
HANDOFF_SESSION_ENV := LIBS_SS LIBS_FF DONT_USE_CELLS PLATFORM_RC_TCL CLOCK_WIRE_LAYER

# OpenROAD session: script, log, settings for the run
define handoff_openroad
	@mkdir -p $(HANDOFF_LOGS)
	@echo "openroad $(1) ($(notdir $(basename $(2))))"
	@$(3) $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); echo "FAILED: $(1), see $(2)"; exit 1; }
endef

# Files of each level
# handoff_file: output, text of its first comment line, file it comes from
handoff_file = $(HANDOFF_HEADER) $(3) $(1) "$(2)" && rm -f $(1).tmp
made_by = Written by $(1) (make handoff) from $(2)

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_DIR)/$(TILE),.gds .lef .v _lvs.v _func.sdc _shift.sdc _ss.spef _ff.spef \
  _ss.lib _tt.lib _ff.lib _ss_early.lib _tt_early.lib _ff_early.lib _pin_plan.csv)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_DIR)/cesme_stc,.gds .lef .v _lvs.v _func.sdc _shift.sdc _ss.spef _ff.spef \
  _ss.lib _ff.lib _ss_early.lib _ff_early.lib)
HANDOFF_FLAT_FILES := $(addprefix $(HANDOFF_DIR)/flat/,$(notdir $(HANDOFF_FLAT_REPORTS)))

.PHONY: handoff handoff-tile handoff-top handoff-commit

handoff: handoff-tile handoff-top $(HANDOFF_DIR)/MANIFEST.csv
handoff-tile: $(HANDOFF_TILE_FILES)
handoff-top: $(HANDOFF_TOP_FILES)

# Sign-off compares the committed views with these, after each level's
# flow targets
signoff-tile: handoff-tile
signoff-top: handoff-top

# Rules that both levels share: GDS, SPEF, netlists and mode constraints
# $(1) level, $(2) database, $(3) GDS, $(4) SPEF, $(5) files that the mode
# constraints source, $(6) and $(7) macro views at SS and FF, $(8) flow target
define handoff_level
$$(HANDOFF_STAMPS)/$(1).gds.stamp: FORCE | $(8)
	@$$(STAMP) $$@ --files $(3)

$$(HANDOFF_DIR)/$(1).gds: $$(HANDOFF_STAMPS)/$(1).gds.stamp
	@cp $(3) $$@.tmp && mv $$@.tmp $$@

# The kit has one set of extraction rules, so one extraction serves SS and FF
$$(HANDOFF_STAMPS)/$(1).spef.stamp: FORCE | $(8)
	@$$(STAMP) $$@ --files $(4)

$$(HANDOFF_DIR)/$(1)_ss.spef $$(HANDOFF_DIR)/$(1)_ff.spef &: $$(HANDOFF_STAMPS)/$(1).spef.stamp
	@cp $(4) $$(HANDOFF_DIR)/$(1)_ss.spef.tmp && mv $$(HANDOFF_DIR)/$(1)_ss.spef.tmp $$(HANDOFF_DIR)/$(1)_ss.spef
	@cp $(4) $$(HANDOFF_DIR)/$(1)_ff.spef.tmp && mv $$(HANDOFF_DIR)/$(1)_ff.spef.tmp $$(HANDOFF_DIR)/$(1)_ff.spef

$$(HANDOFF_STAMPS)/$(1)_netlists.stamp: FORCE | $(8)
	@$$(STAMP) $$@ --files $(2) flow/handoff/netlist.tcl flow/handoff/header.py

$$(HANDOFF_DIR)/$(1).v $$(HANDOFF_DIR)/$(1)_lvs.v &: $$(HANDOFF_STAMPS)/$(1)_netlists.stamp
	$$(call handoff_openroad,flow/handoff/netlist.tcl,$$(HANDOFF_LOGS)/$(1)_netlists.log,\
	  HANDOFF_DB=$(2) HANDOFF_NETLIST=$$(HANDOFF_DIR)/$(1).v HANDOFF_LVS_NETLIST=$$(HANDOFF_DIR)/$(1)_lvs.v)
	@$$(call handoff_file,$$(HANDOFF_DIR)/$(1).v,$(1) logical netlist without physical cells or supply pins. \
	  $$(call made_by,flow/handoff/netlist.tcl,$(2)),$$(HANDOFF_DIR)/$(1).v.tmp)
	@$$(call handoff_file,$$(HANDOFF_DIR)/$(1)_lvs.v,$(1) netlist for LVS with supply pins and physical cells. \
	  $$(call made_by,flow/handoff/netlist.tcl,$(2)),$$(HANDOFF_DIR)/$(1)_lvs.v.tmp)

# The mode files source the sign-off procedures for their port budgets, and
# write_sdc resolves them on the final database.
$$(HANDOFF_STAMPS)/$(1)_sdc.stamp: FORCE | $(8)
	@$$(STAMP) $$@ --files $(2) $(4) $(6) $(7) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(5) \
	  flow/handoff/sdc.tcl $$(HANDOFF_SESSION_FILES) --env $$(HANDOFF_SESSION_ENV)

$$(HANDOFF_DIR)/$(1)_func.sdc $$(HANDOFF_DIR)/$(1)_shift.sdc &: $$(HANDOFF_STAMPS)/$(1)_sdc.stamp
	$$(call handoff_sdc,$(1),$(2),$(4),$(6),$(7),func)
	$$(call handoff_sdc,$(1),$(2),$(4),$(6),$(7),shift)
endef

define handoff_sdc
	$(call handoff_openroad,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(1)_$(6)_sdc.log,\
	  HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) HANDOFF_MACRO_LIBS_SS="$(4)" HANDOFF_MACRO_LIBS_FF="$(5)" \
	  HANDOFF_MODE_SDC=constraints/$(1)_$(6).sdc HANDOFF_SDC=$(HANDOFF_DIR)/$(1)_$(6).sdc)
	@$(call handoff_file,$(HANDOFF_DIR)/$(1)_$(6).sdc,$(1) constraints of $(6) mode in ps and fF. \
	  $(call made_by,flow/handoff/sdc.tcl,constraints/$(1)_$(6).sdc on $(2)),$(HANDOFF_DIR)/$(1)_$(6).sdc.tmp)

endef

$(eval $(call handoff_level,$(TILE),$(HANDOFF_TILE_DB),$(HANDOFF_TILE_GDS),$(HANDOFF_TILE_SPEF),\
  $(HANDOFF_TILE_SDC_FILES),,,$(HANDOFF_TILE_TARGET)))
$(eval $(call handoff_level,cesme_stc,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_SPEF),\
  $(HANDOFF_TOP_SDC_FILES),$(TILE_LIB_SS),$(TILE_LIB_FF),$(HANDOFF_TOP_TARGET)))

# Tile abstract and timing views, as the top uses them
$(HANDOFF_STAMPS)/$(TILE)_views.stamp: FORCE | $(HANDOFF_TILE_TARGET)
	@$(STAMP) $@ --files $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) flow/handoff/header.py

$(HANDOFF_DIR)/$(TILE).lef $(HANDOFF_DIR)/$(TILE)_ss.lib $(HANDOFF_DIR)/$(TILE)_tt.lib $(HANDOFF_DIR)/$(TILE)_ff.lib &: \
    $(HANDOFF_STAMPS)/$(TILE)_views.stamp
	@$(call handoff_file,$(HANDOFF_DIR)/$(TILE).lef,$(TILE) abstract. $(call copied_from,abstract.tcl,$(TILE_LEF)),$(TILE_LEF))
	@$(call handoff_file,$(HANDOFF_DIR)/$(TILE)_ss.lib,$(TILE) timing view at SS. \
	  $(call copied_from,timing_model.tcl,$(TILE_LIB_SS)),$(TILE_LIB_SS))
	@$(call handoff_file,$(HANDOFF_DIR)/$(TILE)_tt.lib,$(TILE) timing view at TT. \
	  $(call copied_from,timing_model.tcl,$(TILE_LIB_TT)),$(TILE_LIB_TT))
	@$(call handoff_file,$(HANDOFF_DIR)/$(TILE)_ff.lib,$(TILE) timing view at FF. \
	  $(call copied_from,timing_model.tcl,$(TILE_LIB_FF)),$(TILE_LIB_FF))

copied_from = Written by flow/tile/$(1) (make tile-views) and copied by make handoff from $(2)

# Tile pin plan, from the floorplan's pin table and checked against the
# final abstract
$(HANDOFF_STAMPS)/$(TILE)_pin_plan.stamp: FORCE | $(HANDOFF_TILE_TARGET)
	@$(STAMP) $@ --files $(HANDOFF_PIN_TABLE) $(HANDOFF_FLOORPLAN_REPORT) $(TILE_LEF) flow/handoff/pin_plan_table.py

$(HANDOFF_DIR)/$(TILE)_pin_plan.csv: $(HANDOFF_STAMPS)/$(TILE)_pin_plan.stamp
	@$(PYTHON) flow/handoff/pin_plan_table.py --table $(HANDOFF_PIN_TABLE) --report $(HANDOFF_FLOORPLAN_REPORT) \
	  --lef $(TILE_LEF) --out $@

# Top abstract
$(HANDOFF_STAMPS)/cesme_stc_lef.stamp: FORCE | $(HANDOFF_TOP_TARGET)
	@$(STAMP) $@ --files $(HANDOFF_TOP_DB) flow/handoff/abstract.tcl flow/handoff/header.py

$(HANDOFF_DIR)/cesme_stc.lef: $(HANDOFF_STAMPS)/cesme_stc_lef.stamp
	$(call handoff_openroad,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/cesme_stc_lef.log,\
	  HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_LEF=$@)
	@$(call handoff_file,$@,cesme_stc abstract. $(call made_by,flow/handoff/abstract.tcl,$(HANDOFF_TOP_DB)),$@.tmp)

# Top timing views, one corner per session
# The views come from the flat cluster, every tile bound to its hand-off
# netlist and parasitics, so that the clock tree paths count the tiles' own
# insertion and the scan and stream arcs follow the tiles' timing. A view from
# the top's database with the tile views left the tiles' insertion out of the
# clock tree paths and missed scan_in's arcs by up to 30 ps.
HANDOFF_FLAT_INPUTS = $(HANDOFF_DIR)/$(TILE).v $(HANDOFF_DIR)/cesme_stc.v
HANDOFF_FLAT_SPEF = $(foreach level,$(TILE) cesme_stc,$(HANDOFF_DIR)/$(level)_ss.spef $(HANDOFF_DIR)/$(level)_ff.spef)
HANDOFF_STA = $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# Flat cluster of the hand-off files at one corner: corner, lower-case corner
handoff_flat_env = env FLAT_LIBS="$(LIBS_$(1))" TILE_CHECK_NETLIST=$(HANDOFF_DIR)/$(TILE).v \
  TOP_CHECK_NETLIST=$(HANDOFF_DIR)/cesme_stc.v TILE_CHECK_SPEF=$(HANDOFF_DIR)/$(TILE)_$(2).spef \
  TOP_CHECK_SPEF=$(HANDOFF_DIR)/cesme_stc_$(2).spef TOP=cesme_stc FLAT_CORNER=$(1) FLAT_SDC=$(TOP_VIEW_SDC) \
  FLAT_CLOCKS=propagated

$(HANDOFF_STAMPS)/cesme_stc_lib.stamp: $(HANDOFF_FLAT_INPUTS) $(HANDOFF_FLAT_SPEF) FORCE
	@$(STAMP) $@ --files $(HANDOFF_FLAT_INPUTS) $(HANDOFF_FLAT_SPEF) $(TOP_VIEW_SDC) flow/handoff/flat_model.tcl \
	  flow/checks/flat_load.tcl flow/handoff/header.py --env LIBS_SS LIBS_FF NUM_TILES

define handoff_top_lib
	@mkdir -p $(HANDOFF_LOGS)
	@echo "sta flow/handoff/flat_model.tcl ($(1))"
	@$(call handoff_flat_env,$(1),$(2)) FLAT_VIEW=$(HANDOFF_DIR)/cesme_stc_$(2).lib.tmp \
	  $(HANDOFF_STA) flow/handoff/flat_model.tcl > $(HANDOFF_LOGS)/cesme_stc_$(2)_lib.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/cesme_stc_$(2)_lib.log; \
	       echo "FAILED: flow/handoff/flat_model.tcl, see $(HANDOFF_LOGS)/cesme_stc_$(2)_lib.log"; exit 1; }
	@$(call handoff_file,$(HANDOFF_DIR)/cesme_stc_$(2).lib,cesme_stc timing view at $(1). \
	  $(call made_by,flow/handoff/flat_model.tcl,the flat cluster of $(HANDOFF_FLAT_INPUTS) and their SPEF \
	  with $(TOP_VIEW_SDC)),$(HANDOFF_DIR)/cesme_stc_$(2).lib.tmp)

endef

$(HANDOFF_DIR)/cesme_stc_ss.lib $(HANDOFF_DIR)/cesme_stc_ff.lib &: $(HANDOFF_STAMPS)/cesme_stc_lib.stamp
	$(call handoff_top_lib,SS,ss)
	$(call handoff_top_lib,FF,ff)

# Early timing views, one level and corner a session
# write_timing_model fills every delay table with the latest arrival. The
# early view moves each clock-to-output and input-to-output table to the
# level's earliest arrival (flow/handoff/early_model.tcl), and both its clock
# tree paths hold the earliest insertion. Its setup and hold arcs are those of
# the late view, so a timer that takes a check from either view of the pair
# reads the same one. The session writes the late view again with the
# level's own script, and early_view.py stops unless that equals the hand-off
# late view, so the two views always pair.
HANDOFF_EARLY_DIR = $(HANDOFF_DIR)/early
HANDOFF_EARLY_SCRIPTS := flow/handoff/early_model.tcl flow/handoff/early_view.py flow/handoff/header.py

$(HANDOFF_STAMPS)/$(TILE)_early.stamp: FORCE | $(HANDOFF_TILE_TARGET)
	@$(STAMP) $@ --files $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(TILE_VIEW_SDC) $(TILE_SDC_COMMON) \
	  flow/tile/timing_model.tcl flow/common/liberty.tcl flow/common/design_setup.tcl $(HANDOFF_EARLY_SCRIPTS) \
	  --env $(TILE_VIEW_ENV)

$(HANDOFF_STAMPS)/cesme_stc_early.stamp: $(HANDOFF_FLAT_INPUTS) $(HANDOFF_FLAT_SPEF) FORCE
	@$(STAMP) $@ --files $(HANDOFF_FLAT_INPUTS) $(HANDOFF_FLAT_SPEF) $(TOP_VIEW_SDC) flow/handoff/flat_model.tcl \
	  flow/checks/flat_load.tcl $(HANDOFF_EARLY_SCRIPTS) --env LIBS_SS LIBS_FF NUM_TILES

# Session environment of each level: lower-case corner
handoff_early_env_$(TILE) = EARLY_VIEW_SCRIPT=flow/tile/timing_model.tcl \
  VIEW_FILE=$(HANDOFF_EARLY_DIR)/$(TILE)_$(1)_late.lib CORNER=$(TILE_CORNER_$(1))
handoff_early_env_cesme_stc = $(call handoff_flat_env,$(TILE_CORNER_$(1)),$(1)) \
  EARLY_VIEW_SCRIPT=flow/handoff/flat_model.tcl FLAT_VIEW=$(HANDOFF_EARLY_DIR)/cesme_stc_$(1)_late.lib
handoff_early_tool_$(TILE) = $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
handoff_early_tool_cesme_stc = $(HANDOFF_STA)

# Early view: level, lower-case corner, text that names its source
define handoff_early_rule
$$(HANDOFF_DIR)/$(1)_$(2)_early.lib: $$(HANDOFF_STAMPS)/$(1)_early.stamp $$(HANDOFF_DIR)/$(1)_$(2).lib
	@mkdir -p $$(HANDOFF_EARLY_DIR) $$(HANDOFF_LOGS)
	@echo "$$(firstword $$(handoff_early_tool_$(1))) flow/handoff/early_model.tcl ($(1) $$(TILE_CORNER_$(2)))"
	@$$(call handoff_early_env_$(1),$(2)) EARLY_TIMING_FILE=$$(HANDOFF_EARLY_DIR)/$(1)_$(2)_timing.csv \
	  EARLY_LATE_LIBRARY=$(1)_$(2) EARLY_CELL=$(1) $$(handoff_early_tool_$(1)) flow/handoff/early_model.tcl \
	  > $$(HANDOFF_LOGS)/$(1)_$(2)_early.log 2>&1 \
	  || { tail -5 $$(HANDOFF_LOGS)/$(1)_$(2)_early.log; \
	       echo "FAILED: flow/handoff/early_model.tcl, see $$(HANDOFF_LOGS)/$(1)_$(2)_early.log"; exit 1; }
	@$$(PYTHON) flow/handoff/early_view.py $$(HANDOFF_EARLY_DIR)/$(1)_$(2)_late.lib \
	  $$(HANDOFF_EARLY_DIR)/$(1)_$(2)_timing.csv --library $(1)_$(2)_early --handoff-late $$(HANDOFF_DIR)/$(1)_$(2).lib \
	  --out $$(HANDOFF_EARLY_DIR)/$(1)_$(2)_early.lib
	@$$(call handoff_file,$$@,$(1) timing view at $$(TILE_CORNER_$(2)) for the early analysis. \
	  $$(call made_by,flow/handoff/early_model.tcl and early_view.py,$(3)),$$(HANDOFF_EARLY_DIR)/$(1)_$(2)_early.lib)
endef
$(foreach corner,ss tt ff,$(eval $(call handoff_early_rule,$(TILE),$(corner),$(TILE_DIR)/6_final.odb)))
$(foreach corner,ss ff,$(eval $(call handoff_early_rule,cesme_stc,$(corner),the flat cluster of the hand-off netlists \
  and their SPEF with $(TOP_VIEW_SDC))))

# Flat cluster reports
# Every named report must be there: a missing one stops the hand-off.
$(HANDOFF_STAMPS)/flat_reports.stamp: FORCE
	@test -n "$(HANDOFF_FLAT_REPORTS)" || { echo "handoff: HANDOFF_FLAT_REPORTS names no report"; exit 1; }
	@$(STAMP) $@ --files $(HANDOFF_FLAT_REPORTS)

$(HANDOFF_FLAT_FILES) &: $(HANDOFF_STAMPS)/flat_reports.stamp
	@rm -rf $(HANDOFF_DIR)/flat && mkdir -p $(HANDOFF_DIR)/flat
	@cp $(HANDOFF_FLAT_REPORTS) $(HANDOFF_DIR)/flat/

# Manifest of every hand-off file
$(HANDOFF_DIR)/MANIFEST.csv: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_STAMPS)/flat_reports.stamp \
    $(HANDOFF_FLAT_FILES) FORCE
	@$(PYTHON) flow/handoff/manifest.py --root $(HANDOFF_DIR) --out $@ \
	  $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_FLAT_FILES)

# Committed views
# The reviewable views are committed as the build writes them, and sign-off's
# rebuilt check compares the two. Netlists, GDS and SPEF stay in the build,
# and the manifest gives their sizes and hashes.
HANDOFF_VIEWS := $(TILE).lef $(TILE)_ss.lib $(TILE)_tt.lib $(TILE)_ff.lib $(TILE)_ss_early.lib $(TILE)_tt_early.lib \
  $(TILE)_ff_early.lib $(TILE)_func.sdc $(TILE)_shift.sdc cesme_stc.lef cesme_stc_ss.lib cesme_stc_ff.lib \
  cesme_stc_ss_early.lib cesme_stc_ff_early.lib cesme_stc_func.sdc cesme_stc_shift.sdc

handoff-commit: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/$(TILE)_pin_plan.csv
	@mkdir -p views
	@for file in $(HANDOFF_VIEWS); do \
	  cmp -s $(HANDOFF_DIR)/$$file views/$$file || { cp $(HANDOFF_DIR)/$$file views/$$file; echo "views/$$file written"; }; \
	done
	@cmp -s $(HANDOFF_DIR)/$(TILE)_pin_plan.csv doc/pin_plan.csv \
	  || { cp $(HANDOFF_DIR)/$(TILE)_pin_plan.csv doc/pin_plan.csv; echo "doc/pin_plan.csv written"; }
	@echo "handoff-commit: views/ and doc/pin_plan.csv match $(HANDOFF_DIR)"

# Views against each level's own timing
# Each level's view at SS and FF is compared with the port timing that
# OpenSTA's path reports give on the level itself, with no port load and at
# the ideal input slew (flow/handoff/port_timing.tcl): the tile alone from its
# hand-off netlist and parasitics, the top as the flat cluster. Every
# clock-to-output, input-to-output, setup and hold arc and the clock tree
# paths must lie within the level's tolerance. The late view's delays are
# judged against the latest arrival and the early view's against the
# earliest, and both views' setup and hold arcs against the same checks.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/checks
HANDOFF_COMPARE = $(PYTHON) flow/handoff/liberty_compare.py

# Tolerances (ps)
# A path from a top port reads one arc of the top's view, which may take
# half of the 10 ps hold uncertainty. A path between tiles reads two arcs of
# the tile's view, the sender's clock to output and the receiver's hold, so
# each gets half of that. The tile's 4 fF port load, which earlier views
# counted, moved their clock-to-output arcs by 4.8 to 5.7 ps at FF.
HANDOFF_LIBERTY_TOLERANCE_PS ?= 5
HANDOFF_TILE_LIBERTY_TOLERANCE_PS ?= 2.5

.PHONY: check-handoff-liberty check-handoff-liberty-SS check-handoff-liberty-FF check-handoff-liberty-bad \
  check-handoff-liberty-tile-bad check-handoff-liberty-top-bad check-handoff-liberty-tile-early-bad \
  check-handoff-liberty-top-early-bad check-handoff-pin-plan-bad

check-handoff-liberty: check-handoff-liberty-SS check-handoff-liberty-FF

# Port timing of each level: level, corner, lower-case corner
HANDOFF_TILE_TIMING_FILES = $(HANDOFF_DIR)/$(TILE).v $(TILE_VIEW_SDC) $(TILE_SDC_COMMON) flow/handoff/port_timing.tcl
HANDOFF_TOP_TIMING_FILES = $(HANDOFF_FLAT_INPUTS) $(TOP_VIEW_SDC) flow/handoff/port_timing.tcl flow/checks/flat_load.tcl
HANDOFF_TILE_TIMING_SPEF_ss = $(HANDOFF_DIR)/$(TILE)_ss.spef
HANDOFF_TILE_TIMING_SPEF_ff = $(HANDOFF_DIR)/$(TILE)_ff.spef
HANDOFF_TOP_TIMING_SPEF_ss = $(HANDOFF_DIR)/$(TILE)_ss.spef $(HANDOFF_DIR)/cesme_stc_ss.spef
HANDOFF_TOP_TIMING_SPEF_ff = $(HANDOFF_DIR)/$(TILE)_ff.spef $(HANDOFF_DIR)/cesme_stc_ff.spef
HANDOFF_TILE_TIMING_ENV = PORT_TIMING_LEVEL=block PORT_TIMING_LIBS="$(LIBS_$(1))" \
  PORT_TIMING_NETLIST=$(HANDOFF_DIR)/$(TILE).v PORT_TIMING_TOP=$(TILE) PORT_TIMING_SPEF=$(HANDOFF_DIR)/$(TILE)_$(2).spef \
  PORT_TIMING_SDC=$(TILE_VIEW_SDC)
HANDOFF_TOP_TIMING_ENV = $(call handoff_flat_env,$(1),$(2)) PORT_TIMING_LEVEL=flat

define handoff_port_timing_rule
$$(HANDOFF_STAMPS)/$(1)_port_timing_$(3).stamp: $$(HANDOFF_$(4)_TIMING_FILES) $$(HANDOFF_$(4)_TIMING_SPEF_$(3)) FORCE
	@$$(STAMP) $$@ --files $$(HANDOFF_$(4)_TIMING_FILES) $$(HANDOFF_$(4)_TIMING_SPEF_$(3)) --env LIBS_$(2) NUM_TILES

$$(HANDOFF_CHECK_DIR)/$(1)_port_timing_$(3).csv: $$(HANDOFF_STAMPS)/$(1)_port_timing_$(3).stamp
	@mkdir -p $$(HANDOFF_CHECK_DIR)
	@echo "sta flow/handoff/port_timing.tcl ($(1) $(2))"
	@$$(call HANDOFF_$(4)_TIMING_ENV,$(2),$(3)) PORT_TIMING_FILE=$$@ $$(HANDOFF_STA) flow/handoff/port_timing.tcl \
	  > $$(HANDOFF_CHECK_DIR)/$(1)_port_timing_$(3).log 2>&1 \
	  || { tail -5 $$(HANDOFF_CHECK_DIR)/$(1)_port_timing_$(3).log; \
	       echo "FAILED: port timing of $(1) at $(2), see $$(HANDOFF_CHECK_DIR)/$(1)_port_timing_$(3).log"; exit 1; }
endef
$(eval $(call handoff_port_timing_rule,$(TILE),SS,ss,TILE))
$(eval $(call handoff_port_timing_rule,$(TILE),FF,ff,TILE))
$(eval $(call handoff_port_timing_rule,cesme_stc,SS,ss,TOP))
$(eval $(call handoff_port_timing_rule,cesme_stc,FF,ff,TOP))

# View check: level, corner, lower-case corner, label of the level, tolerance
handoff_liberty_check = $(HANDOFF_COMPARE) $(HANDOFF_DIR)/$(1)_$(3).lib $(HANDOFF_CHECK_DIR)/$(1)_port_timing_$(3).csv \
  --cell $(1) --library $(1)_$(3) --tolerance-ps $(5) --label "$(4) view against its own timing $(2)"

# Early view check: the same, on a given view file
handoff_early_check = $(HANDOFF_COMPARE) $(6) $(HANDOFF_CHECK_DIR)/$(1)_port_timing_$(3).csv --cell $(1) \
  --library $(1)_$(3)_early --arrival earliest --tolerance-ps $(5) --label "$(4) early view against its own timing $(2)"

define handoff_liberty_rule
.PHONY: check-handoff-liberty-tile-$(1) check-handoff-liberty-top-$(1) check-handoff-liberty-tile-early-$(1) \
  check-handoff-liberty-top-early-$(1)
check-handoff-liberty-$(1): check-handoff-liberty-tile-$(1) check-handoff-liberty-top-$(1) \
  check-handoff-liberty-tile-early-$(1) check-handoff-liberty-top-early-$(1)

check-handoff-liberty-tile-$(1): $$(HANDOFF_DIR)/$$(TILE)_$(2).lib $$(HANDOFF_CHECK_DIR)/$$(TILE)_port_timing_$(2).csv
	$$(call own_check,tile view against its own timing $(1),$$(HANDOFF_CHECK_DIR)/liberty_$$(TILE)_$(2).log,\
	  $$(call handoff_liberty_check,$$(TILE),$(1),$(2),tile,$$(HANDOFF_TILE_LIBERTY_TOLERANCE_PS)))

check-handoff-liberty-top-$(1): $$(HANDOFF_DIR)/cesme_stc_$(2).lib $$(HANDOFF_CHECK_DIR)/cesme_stc_port_timing_$(2).csv
	$$(call own_check,top view against its own timing $(1),$$(HANDOFF_CHECK_DIR)/liberty_cesme_stc_$(2).log,\
	  $$(call handoff_liberty_check,cesme_stc,$(1),$(2),top,$$(HANDOFF_LIBERTY_TOLERANCE_PS)))

check-handoff-liberty-tile-early-$(1): $$(HANDOFF_DIR)/$$(TILE)_$(2)_early.lib $$(HANDOFF_CHECK_DIR)/$$(TILE)_port_timing_$(2).csv
	$$(call own_check,tile early view against its own timing $(1),$$(HANDOFF_CHECK_DIR)/liberty_$$(TILE)_$(2)_early.log,\
	  $$(call handoff_early_check,$$(TILE),$(1),$(2),tile,$$(HANDOFF_TILE_LIBERTY_TOLERANCE_PS),$$<))

check-handoff-liberty-top-early-$(1): $$(HANDOFF_DIR)/cesme_stc_$(2)_early.lib $$(HANDOFF_CHECK_DIR)/cesme_stc_port_timing_$(2).csv
	$$(call own_check,top early view against its own timing $(1),$$(HANDOFF_CHECK_DIR)/liberty_cesme_stc_$(2)_early.log,\
	  $$(call handoff_early_check,cesme_stc,$(1),$(2),top,$$(HANDOFF_LIBERTY_TOLERANCE_PS),$$<))
endef
$(eval $(call handoff_liberty_rule,SS,ss))
$(eval $(call handoff_liberty_rule,FF,ff))

# Bad inputs
# The top's check must fail on a view with one clock-to-output arc 20 ps
# late. The tile's must fail on a view with one hold arc 5 ps late, and on a
# view written with the tile's 4 fF output load, as the views were before
# the loads left the views' constraints.
HANDOFF_BAD_ARC := m_axis_tdata[0] from clk rising_edge cell_rise
HANDOFF_TILE_BAD_ARC := pix_in[0] from clk hold_rising rise_constraint
HANDOFF_TILE_LOADED_ARC := pix_ft_out[0] from clk rising_edge cell_rise
HANDOFF_TILE_LOADED_SDC := tests/cases/stc_tile_views_loaded.sdc

check-handoff-liberty-bad: check-handoff-liberty-top-bad check-handoff-liberty-tile-bad \
  check-handoff-liberty-top-early-bad check-handoff-liberty-tile-early-bad

check-handoff-liberty-top-bad: $(HANDOFF_DIR)/cesme_stc_ss.lib $(HANDOFF_CHECK_DIR)/cesme_stc_port_timing_ss.csv
	@$(PYTHON) tests/cases/shift_liberty_arc.py $< $(HANDOFF_CHECK_DIR)/bad_cesme_stc_ss.lib 'm_axis_tdata[0]' \
	  rising_edge cell_rise 20
	$(call own_check_bad,top view against its own timing SS,$(HANDOFF_CHECK_DIR)/liberty_cesme_stc_bad.log,\
	  $(call handoff_bad_check,cesme_stc,bad_cesme_stc_ss.lib,top,$(HANDOFF_LIBERTY_TOLERANCE_PS)),Over tolerance: $(HANDOFF_BAD_ARC))

check-handoff-liberty-tile-bad: $(HANDOFF_DIR)/$(TILE)_ss.lib $(HANDOFF_CHECK_DIR)/$(TILE)_port_timing_ss.csv \
    $(HANDOFF_CHECK_DIR)/bad_$(TILE)_loaded_ss.lib
	@$(PYTHON) tests/cases/shift_liberty_arc.py $< $(HANDOFF_CHECK_DIR)/bad_$(TILE)_ss.lib 'pix_in[0]' \
	  hold_rising rise_constraint 5
	$(call own_check_bad,tile view against its own timing SS,$(HANDOFF_CHECK_DIR)/liberty_$(TILE)_bad.log,\
	  $(call handoff_bad_check,$(TILE),bad_$(TILE)_ss.lib,tile,$(HANDOFF_TILE_LIBERTY_TOLERANCE_PS)),Over tolerance: $(HANDOFF_TILE_BAD_ARC))
	$(call own_check_bad,tile view against its own timing SS,$(HANDOFF_CHECK_DIR)/liberty_$(TILE)_loaded_bad.log,\
	  $(call handoff_bad_check,$(TILE),bad_$(TILE)_loaded_ss.lib,tile,$(HANDOFF_TILE_LIBERTY_TOLERANCE_PS)),Over tolerance: $(HANDOFF_TILE_LOADED_ARC))

# Each early view check must fail on an early view with one clock-to-output
# arc 10 ps late, which would hide 10 ps of hold, and on the late view of
# the same corner offered as the early one under the early view's name. That
# one must fail on the clock-to-output arcs as a class.
HANDOFF_EARLY_BAD_SHIFT_PS := 10
HANDOFF_LATE_AS_EARLY_FAULT := Over tolerance in clock to output:

# Early bad inputs at FF: level, label of the level, tolerance, pin shifted
define handoff_early_bad_rule
check-handoff-liberty-$(2)-early-bad: $$(HANDOFF_DIR)/$(1)_ff_early.lib $$(HANDOFF_DIR)/$(1)_ff.lib \
    $$(HANDOFF_CHECK_DIR)/$(1)_port_timing_ff.csv
	@$$(PYTHON) tests/cases/shift_liberty_arc.py $$< $$(HANDOFF_CHECK_DIR)/bad_$(1)_ff_early.lib '$(4)' \
	  rising_edge cell_rise $$(HANDOFF_EARLY_BAD_SHIFT_PS)
	$$(call own_check_bad,$(2) early view against its own timing FF,$$(HANDOFF_CHECK_DIR)/liberty_$(1)_early_bad.log,\
	  $$(call handoff_early_check,$(1),FF,ff,$(2),$(3),$$(HANDOFF_CHECK_DIR)/bad_$(1)_ff_early.lib),Over tolerance: $(4) \
	  from clk rising_edge cell_rise)
	@sed 's/^library ($(1)_ff) {$$$$/library ($(1)_ff_early) {/' $$(HANDOFF_DIR)/$(1)_ff.lib \
	  > $$(HANDOFF_CHECK_DIR)/bad_$(1)_late_as_early.lib
	@grep -q '^library ($(1)_ff_early) {' $$(HANDOFF_CHECK_DIR)/bad_$(1)_late_as_early.lib \
	  || { echo "FAIL: no library header to rename in $$(HANDOFF_DIR)/$(1)_ff.lib"; exit 1; }
	$$(call own_check_bad,$(2) early view against its own timing FF,$$(HANDOFF_CHECK_DIR)/liberty_$(1)_late_as_early_bad.log,\
	  $$(call handoff_early_check,$(1),FF,ff,$(2),$(3),$$(HANDOFF_CHECK_DIR)/bad_$(1)_late_as_early.lib),$$(HANDOFF_LATE_AS_EARLY_FAULT))
endef
$(eval $(call handoff_early_bad_rule,cesme_stc,top,$(HANDOFF_LIBERTY_TOLERANCE_PS),m_axis_tdata[0]))
$(eval $(call handoff_early_bad_rule,$(TILE),tile,$(HANDOFF_TILE_LIBERTY_TOLERANCE_PS),pix_ft_out[0]))

# Bad view check at SS: level, bad view, label of the level, tolerance
handoff_bad_check = $(HANDOFF_COMPARE) $(HANDOFF_CHECK_DIR)/$(2) $(HANDOFF_CHECK_DIR)/$(1)_port_timing_ss.csv --cell $(1) \
  --library $(1)_ss --tolerance-ps $(4) --label "$(3) view against its own timing SS"

# Tile view at SS written as make tile-views writes it, but with the output
# loads in its constraints
$(HANDOFF_STAMPS)/$(TILE)_loaded_view.stamp: FORCE | $(HANDOFF_TILE_TARGET)
	@$(STAMP) $@ --files $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(HANDOFF_TILE_LOADED_SDC) $(TILE_SDC_COMMON) \
	  $(TILE_ENVIRONMENT_SDC) flow/tile/timing_model.tcl flow/common/liberty.tcl flow/common/design_setup.tcl \
	  --env $(TILE_VIEW_ENV)

$(HANDOFF_CHECK_DIR)/bad_$(TILE)_loaded_ss.lib: $(HANDOFF_STAMPS)/$(TILE)_loaded_view.stamp
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_openroad,flow/tile/timing_model.tcl,$(HANDOFF_LOGS)/bad_$(TILE)_loaded_ss.log,\
	  VIEW_FILE=$@ CORNER=SS TILE_VIEW_SDC=$(HANDOFF_TILE_LOADED_SDC))

# The pin plan table must refuse an abstract with one pin moved by an M5 track
check-handoff-pin-plan-bad:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(PYTHON) tests/cases/move_lef_pin.py $(TILE_LEF) $(HANDOFF_CHECK_DIR)/bad_$(TILE).lef 'pix_in[0]' 0.048
	@if $(PYTHON) flow/handoff/pin_plan_table.py --table $(HANDOFF_PIN_TABLE) --report $(HANDOFF_FLOORPLAN_REPORT) \
	    --lef $(HANDOFF_CHECK_DIR)/bad_$(TILE).lef --out $(HANDOFF_CHECK_DIR)/bad_pin_plan.csv \
	    > $(HANDOFF_CHECK_DIR)/pin_plan_bad.log 2>&1; then \
	  cat $(HANDOFF_CHECK_DIR)/pin_plan_bad.log; echo "FAIL: the pin plan table passed a moved pin"; exit 1; \
	fi
	@grep -F 'FAIL: pix_in[0] is at' $(HANDOFF_CHECK_DIR)/pin_plan_bad.log \
	  || { cat $(HANDOFF_CHECK_DIR)/pin_plan_bad.log; echo "FAIL: the pin plan table failed, but not on the moved pin"; exit 1; }
	@echo "pin plan table fails on the moved pin, as it must"

# Hand-off tables
# Outline, signal pins by group and lane, and supply straps of the routed top
.PHONY: handoff-pin-table

handoff-pin-table:
	@$(OPENROAD_PYTHON) flow/handoff/pin_table.py $(TOP_CHECK_DB) \
	  --lanes s_axis_tdata=60 m_axis_tdata=12 scan_in=2 scan_out=2

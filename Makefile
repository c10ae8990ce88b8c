# Cesme-STC implementation flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci FORCE
FORCE:

include flow/common/common.mk
include flow/tile/tile.mk
-include flow/top/top.mk

all: tile-gds tile-views top-gds

include flow/checks/checks.mk
include flow/handoff/handoff.mk
include flow/eco/eco.mk
include flow/eco/eco_checks.mk

# Scan shift and four-state reset checks
# The netlists are make variables, so the same targets run on the routed
# 6_final.v netlists.
SIM_CHECK_DIR := build/sim_checks
SCAN_TILE_NETLIST ?= build/stc_tile/4_place.v
SCAN_TOP_NETLIST ?= build/cesme_stc/4_place.v
SCAN_JOBS ?= 4
RESET_X_TOP_NETLIST ?= build/cesme_stc/1_synth.v
RESET_X_TILE_NETLIST ?= build/stc_tile/1_synth.v
SCAN_SHIFT = $(PYTHON) tests/scan_shift/scan_shift.py --testbench tests/cases/scan_shift_tb.sv \
  --max-chain $(SCAN_MAX_CHAIN)
SCAN_SHIFT_TOP = $(SCAN_SHIFT) --tile-netlist $(SCAN_TILE_NETLIST) --tile-model tests/cases/scan_shift_tile_model.sv \
  --keep-pattern '$(SCAN_KEEP_PATTERN)'
RESET_X = $(PYTHON) tests/reset_x/reset_x.py --testbench tests/cases/reset_x_tb.sv --num-tiles $(NUM_TILES)

.PHONY: check-scan check-scan-tile check-scan-top check-scan-flat check-scan-bad check-reset-x check-reset-x-bad

check-scan: check-scan-tile check-scan-flat

check-scan-tile:
	@$(SCAN_SHIFT) --netlist $(SCAN_TILE_NETLIST) --work $(SIM_CHECK_DIR)/scan_tile

# The top's chains and tile port wiring, with each tile as a shift register
# of its traced chain lengths
check-scan-top:
	@$(SCAN_SHIFT_TOP) --netlist $(SCAN_TOP_NETLIST) --bind model --work $(SIM_CHECK_DIR)/scan_top

# The flat cluster, with the tile netlist in every tile. The tiles are shared
# out over SCAN_JOBS runs side by side, each binding the netlist into its
# share and the shift register model into the rest.
check-scan-flat:
	@$(SCAN_SHIFT_TOP) --netlist $(SCAN_TOP_NETLIST) --bind netlist --jobs $(SCAN_JOBS) \
	  --work $(SIM_CHECK_DIR)/scan_flat

check-reset-x:
	@$(RESET_X) --rtl-dir rtl --top-netlist $(RESET_X_TOP_NETLIST) --tile-netlist $(RESET_X_TILE_NETLIST) \
	  --work $(SIM_CHECK_DIR)/reset_x

# Deliberate faults
# Each check must fail on its bad input, and for the reason given.
SIM_BAD_DIR := $(SIM_CHECK_DIR)/bad
define expect_failure
	@if $(3) > $(SIM_BAD_DIR)/$(1).log 2>&1; then \
	  cat $(SIM_BAD_DIR)/$(1).log; echo "FAIL: the check passed $(2)"; exit 1; \
	fi
	@grep -qF -- '$(4)' $(SIM_BAD_DIR)/$(1).log \
	  || { cat $(SIM_BAD_DIR)/$(1).log; echo "FAIL: the check failed on $(2), but not with '$(4)'"; exit 1; }
	@echo "caught $(2): $$(sed -n 's/^FAIL: //p' $(SIM_BAD_DIR)/$(1).log)"
endef

check-scan-bad:
	@rm -rf $(SIM_BAD_DIR)/scan_* && mkdir -p $(SIM_BAD_DIR)
	@$(PYTHON) tests/cases/scan_break.py si $(SCAN_TILE_NETLIST) $(SIM_BAD_DIR)/tile_si.v
	@$(PYTHON) tests/cases/scan_break.py se $(SCAN_TILE_NETLIST) $(SIM_BAD_DIR)/tile_se.v
	@$(PYTHON) tests/cases/scan_break.py port $(SCAN_TOP_NETLIST) $(SIM_BAD_DIR)/top_port.v
	@$(PYTHON) tests/cases/scan_break.py spare $(SCAN_TILE_NETLIST) $(SIM_BAD_DIR)/tile_spare.v
	$(call expect_failure,scan_si,a tile with one flop skipped,\
	  $(SCAN_SHIFT) --netlist $(SIM_BAD_DIR)/tile_si.v --work $(SIM_BAD_DIR)/scan_si,forks to)
	$(call expect_failure,scan_se,a tile with one scan enable tied low,\
	  $(SCAN_SHIFT) --netlist $(SIM_BAD_DIR)/tile_se.v --work $(SIM_BAD_DIR)/scan_se,simulation failed)
	$(call expect_failure,scan_port,a top with tile 0's scan inputs swapped,\
	  $(SCAN_SHIFT_TOP) --netlist $(SIM_BAD_DIR)/top_port.v --bind model --work $(SIM_BAD_DIR)/scan_port,\
	  enters gen_tile[0].u_tile scan_in[1])
	$(call expect_failure,scan_spare,a tile with a spare flop spliced into a chain,\
	  $(SCAN_SHIFT) --netlist $(SIM_BAD_DIR)/tile_spare.v --work $(SIM_BAD_DIR)/scan_spare,is on a chain)
	@echo "PASS: the scan shift check fails on every deliberate fault"

check-reset-x-bad:
	@rm -rf $(SIM_BAD_DIR)/reset_* && mkdir -p $(SIM_BAD_DIR)/reset_rtl
	@cp -r rtl $(SIM_BAD_DIR)/reset_rtl/
	@patch -s -d $(SIM_BAD_DIR)/reset_rtl -p1 < tests/cases/reset_x_no_valid_reset.patch
	$(call expect_failure,reset_x,RTL whose output valid register has no reset,\
	  $(RESET_X) --rtl-dir $(SIM_BAD_DIR)/reset_rtl/rtl --work $(SIM_BAD_DIR)/reset_x,runs failed)
	@echo "PASS: the reset check fails on the deliberate fault"

# Full build and sign-off of every level, outside CI
# make signoff first builds both levels, the ECO and the hand-off views, and
# then runs every step even when an earlier one fails, so one run lists every
# miss. The three sign-off runs go side by side with the own checks of each
# top, which run one after another in a lane of their own, since several of
# them share parasitics and liberty copies. The power breakdowns follow the
# sign-off runs. Each step's output is kept in its own log.
# The views' check runs on the hand-off files, after the sign-off steps that
# write them, and its bad-input run stays a step of its own beside it, as the
# scan and reset checks' do.
SIGNOFF_RUNS := signoff-tile signoff-top signoff-lock
SIGNOFF_STEPS := own-checks own-checks-bad check-flat-classes check-floorplan check-scan \
  check-scan-bad check-reset-x check-reset-x-bad check-handoff-liberty check-handoff-liberty-bad \
  check-vt-guard
SIGNOFF_ECO_STEPS = $(filter-out $(SIGNOFF_AFTER_RUNS),$(ECO_SIGNOFF_STEPS))
# The power breakdowns price each level on its sign-off run's folder
SIGNOFF_AFTER_RUNS := power-breakdown power-breakdown-bad eco-power-breakdown eco-power-breakdown-bad
FINAL_NETLISTS := SCAN_TILE_NETLIST=build/stc_tile/6_final.v SCAN_TOP_NETLIST=build/cesme_stc/6_final.v
SIGNOFF_LOGS := build/signoff_steps
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_STEP_SETTINGS = $(if $(filter signoff-lane-signoff-%,$@),SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS))

.PHONY: signoff signoff-build signoff-tile signoff-top signoff-lock signoff-lanes signoff-lane-own signoff-lane-eco \
  signoff-lane-after \
  $(addprefix signoff-lane-,$(SIGNOFF_RUNS))

# SIGNOFF_FLAGS = --release applies the release bars
SIGNOFF_FLAGS ?=

signoff-tile: tile-gds tile-views
	$(SIGNOFF) run signoff/stc_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: top-gds
	$(SIGNOFF) run signoff/cesme_stc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-build: all handoff-tile handoff-top eco-build

# One step: its log, and a mark when it fails
signoff_step = $(MAKE) -j1 --no-print-directory $(1) $(FINAL_NETLISTS) $(SIGNOFF_STEP_SETTINGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1 \
  && echo "signoff: $(1) passed" || { touch $(SIGNOFF_LOGS)/$(1).failed; echo "signoff: $(1) FAILED, see $(SIGNOFF_LOGS)/$(1).log"; }

$(addprefix signoff-lane-,$(SIGNOFF_RUNS)): signoff-lane-%:
	@$(call signoff_step,$*)

signoff-lane-own:
	@for step in $(SIGNOFF_STEPS); do $(call signoff_step,$$step); done

signoff-lane-eco:
	@for step in $(SIGNOFF_ECO_STEPS); do $(call signoff_step,$$step); done

signoff-lane-after: $(addprefix signoff-lane-,$(SIGNOFF_RUNS))
	@for step in $(SIGNOFF_AFTER_RUNS); do $(call signoff_step,$$step); done

# The tops' runs judge the tile's GDS by the tile's own run, so it goes first
signoff-lane-signoff-top signoff-lane-signoff-lock: signoff-lane-signoff-tile

signoff-lanes: $(addprefix signoff-lane-,$(SIGNOFF_RUNS)) signoff-lane-own signoff-lane-eco signoff-lane-after

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_step,signoff-build)
	@if [ ! -e $(SIGNOFF_LOGS)/signoff-build.failed ]; then \
	  $(MAKE) --no-print-directory -j $(words $(SIGNOFF_RUNS) own eco) signoff-lanes; \
	fi
	@failed="$$(cd $(SIGNOFF_LOGS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' ')"; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Own checks of release 1.3 on the ECO's top with release 1.2's tile
# The own checks that judge the top run again on the ECO's final database
# and netlist, into folders of their own, so that the outputs of the two tops
# never mix. The tile's own checks stay release 1.2's. The targets read
# build/eco as it stands and never start a stage of the ECO, and
# ECO_CHECK_TARGET = eco-build brings it up to date first.

ECO_CHECK_DIR ?= build/checks_eco
ECO_CHECK_TARGET ?=
ECO_CHECK_DB ?= $(ECO_DIR)/6_final.odb
ECO_CHECK_NETLIST ?= $(ECO_DIR)/6_final.v
ECO_CHECK_SPEF ?= $(ECO_DIR)/6_final.spef
ECO_CHECK_GDS ?= $(ECO_DIR)/6_final.gds
ECO_SYNTH_NETLIST ?= $(ECO_DIR)/1_synth.v
ECO_USED_SPARES ?= $(ECO_DIR)/used_spares.txt
ECO_CHAINS ?= $(ECO_DIR)/scan_chains.txt
ECO_TILE_NETLIST ?= $(TILE_DIR)/6_final.v

comma := ,

# The lock flop, as the ECO lists it
ECO_LOCK_FLOP = $(shell awk '$$2 == "lock_flop" {print $$1}' $(ECO_USED_SPARES) 2>/dev/null)

ECO_SIGNOFF_STEPS := eco-check-own eco-check-own-bad eco-check-flat-classes eco-check-floorplan eco-check-scan \
  eco-check-scan-bad eco-check-reset-x eco-check-reset-x-bad eco-check-handoff-liberty eco-check-handoff-liberty-bad \
  eco-power-breakdown eco-power-breakdown-bad eco-check-lef eco-check-lef-bad

.PHONY: eco-own-checks $(ECO_SIGNOFF_STEPS)

# Every step runs even when an earlier one fails, as in make signoff
eco-own-checks:
	@failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-own-checks: every step passed"

# Cluster checks
# Release 1.2's targets run in a make of their own on the ECO's database
# and netlist, which goes on past a failed check so that every check is
# seen. The clock tree check reads the used-spare list from the
# environment.
ECO_OWN_VARS = CHECK_DIR=$(ECO_CHECK_DIR) TOP_CHECK_DB=$(ECO_CHECK_DB) TOP_CHECK_NETLIST=$(ECO_CHECK_NETLIST) \
  TILE_CHECK_DB=$(TILE_DIR)/6_final.odb TILE_CHECK_NETLIST=$(ECO_TILE_NETLIST)
eco_own = CLOCK_USED_SPARES=$(ECO_USED_SPARES) $(MAKE) -k --no-print-directory $(1) $(ECO_OWN_VARS)

eco-check-own: | $(ECO_CHECK_TARGET)
	@status=0; \
	$(MAKE) --no-print-directory eco-own-floorplan || status=1; \
	$(call eco_own,check-flat-timing check-scan-enable check-clock-tree check-slvt check-links check-pins) || status=1; \
	exit $$status

eco-check-own-bad: | $(ECO_CHECK_TARGET)
	$(call eco_own,own-checks-bad)

eco-check-flat-classes: | $(ECO_CHECK_TARGET)
	$(call eco_own,check-flat-classes)

# Floorplan and spare targets
# A used spare may have its listed pins on the patch's nets, and every other
# spare keeps release 1.2's rules.
ECO_FLOORPLAN_DIR = $(ECO_CHECK_DIR)/floorplan
ECO_FLOORPLAN_CHECK = $(FLOORPLAN_CHECK) top $(1) --used-spares $(2)

.PHONY: eco-own-floorplan eco-check-floorplan-top eco-check-floorplan-bad

eco-own-floorplan: | $(ECO_CHECK_TARGET)
	$(FLOORPLAN_CHECK) tile $(TILE_DIR)/6_final.odb --floorplan $(TILE_DIR)/2_floorplan.odb
	$(call ECO_FLOORPLAN_CHECK,$(ECO_CHECK_DB),$(ECO_USED_SPARES))

# The bad inputs run even when the ECO's own top fails
eco-check-floorplan:
	@status=0; \
	$(MAKE) --no-print-directory eco-check-floorplan-top || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan-bad || status=1; \
	exit $$status

eco-check-floorplan-top: | $(ECO_CHECK_TARGET)
	$(call ECO_FLOORPLAN_CHECK,$(ECO_CHECK_DB),$(ECO_USED_SPARES))

# Bad input run: label, name, database, used-spare list, planted text (an
# extended regular expression). The text must not be in the run on the
# ECO's own inputs, so that a fault of the ECO itself cannot stand in for
# the planted one.
define eco_floorplan_bad
	@if $(call ECO_FLOORPLAN_CHECK,$(3),$(4)) > $(ECO_FLOORPLAN_DIR)/bad_$(2).log 2>&1; then \
	  cat $(ECO_FLOORPLAN_DIR)/bad_$(2).log; echo "FAIL: the floorplan check passed $(1)"; exit 1; \
	fi
	@if ! grep -q 'floorplan targets top: FAIL' $(ECO_FLOORPLAN_DIR)/bad_$(2).log \
	    || ! grep -qE -- '$(5)' $(ECO_FLOORPLAN_DIR)/bad_$(2).log; then \
	  tail -5 $(ECO_FLOORPLAN_DIR)/bad_$(2).log; echo "FAIL: the floorplan check did not name the fault in $(1)"; exit 1; \
	fi
	@if grep -qE -- '$(5)' $(ECO_FLOORPLAN_DIR)/own.log; then \
	  echo "FAIL: the fault planted in $(1) is reported on the ECO's own inputs too"; exit 1; \
	fi
	@grep -m 3 -E -- '$(5)' $(ECO_FLOORPLAN_DIR)/bad_$(2).log
	@echo "floorplan check fails on $(1), as it must"
endef

# The bad inputs: an unused spare of the lock flop's set driven by the
# lock, a used gate left without dont_touch, a list without the lock flop,
# a list that puts the lock flop's D on another net, and release 1.2's
# spare set moved from the middle of the north strip
ECO_BREAK_FLOORPLAN = $(OPENROAD) -python -no_init -no_splash -exit eco/cases/break_eco_floorplan.py

eco-check-floorplan-bad: | $(ECO_CHECK_TARGET)
	@mkdir -p $(ECO_FLOORPLAN_DIR)
	@$(call ECO_FLOORPLAN_CHECK,$(ECO_CHECK_DB),$(ECO_USED_SPARES)) > $(ECO_FLOORPLAN_DIR)/own.log 2>&1 || true
	@grep -q '^floorplan targets top: \(PASS\|FAIL\)' $(ECO_FLOORPLAN_DIR)/own.log \
	  || { tail -5 $(ECO_FLOORPLAN_DIR)/own.log; echo "FAIL: the floorplan check stopped on the ECO's own inputs"; exit 1; }
	$(ECO_BREAK_FLOORPLAN) driven_spare $(ECO_CHECK_DB) $(ECO_USED_SPARES) $(ECO_FLOORPLAN_DIR)/bad_driven_spare.odb
	$(call eco_floorplan_bad,a top with an unlisted spare driven by the lock,driven_spare,\
	  $(ECO_FLOORPLAN_DIR)/bad_driven_spare.odb,$(ECO_USED_SPARES),is not tied by its set)
	$(ECO_BREAK_FLOORPLAN) used_touchable $(ECO_CHECK_DB) $(ECO_USED_SPARES) $(ECO_FLOORPLAN_DIR)/bad_used_touchable.odb
	$(call eco_floorplan_bad,a top with a used spare left without dont_touch,used_touchable,\
	  $(ECO_FLOORPLAN_DIR)/bad_used_touchable.odb,$(ECO_USED_SPARES),is not dont_touch)
	@awk '$$2 != "lock_flop"' $(ECO_USED_SPARES) > $(ECO_FLOORPLAN_DIR)/bad_without_lock.txt
	$(call eco_floorplan_bad,a used-spare list without the lock flop,without_lock,\
	  $(ECO_CHECK_DB),$(ECO_FLOORPLAN_DIR)/bad_without_lock.txt,scan: spare flop $(ECO_LOCK_FLOP) is on chain)
	@sed 's/ D lock_next / D lock_match /' $(ECO_USED_SPARES) > $(ECO_FLOORPLAN_DIR)/bad_wrong_net.txt
	@! cmp -s $(ECO_USED_SPARES) $(ECO_FLOORPLAN_DIR)/bad_wrong_net.txt \
	  || { echo "FAIL: no lock flop D pin on lock_next in $(ECO_USED_SPARES) to change"; exit 1; }
	$(call eco_floorplan_bad,a used-spare list with the lock flop's D on another net,wrong_net,\
	  $(ECO_CHECK_DB),$(ECO_FLOORPLAN_DIR)/bad_wrong_net.txt,used $(ECO_LOCK_FLOP)/D is on lock_next)
	$(OPENROAD) -python -no_init -no_splash -exit tests/cases/break_floorplan.py top spare_set_moved $(ECO_CHECK_DB) \
	  $(ECO_FLOORPLAN_DIR)/bad_spare_set_moved.odb
	$(call eco_floorplan_bad,a top with a spare set moved away,spare_set_moved,\
	  $(ECO_FLOORPLAN_DIR)/bad_spare_set_moved.odb,$(ECO_USED_SPARES),\
	  BUFx2_ASAP7_75t_R: [0-9]+ free$(comma) farthest register [0-9.]+ um$(comma) [1-9][0-9]* beyond)

# Scan shift
# The lock flop is a scan flop of chain 35 now. The trace admits the listed
# spare flops on the chains and holds the top's own chains to the order that
# the ECO wrote.
ECO_SIM_DIR = $(ECO_CHECK_DIR)/sim_checks
ECO_SIM_BAD_DIR = $(ECO_SIM_DIR)/bad
ECO_SCAN_TOP = $(SCAN_SHIFT) --tile-netlist $(ECO_TILE_NETLIST) --tile-model tests/cases/scan_shift_tile_model.sv \
  --keep-pattern '$(SCAN_KEEP_PATTERN)'
ECO_BREAK_NETLIST = $(PYTHON) eco/cases/break_eco_netlist.py

.PHONY: eco-check-scan-tile eco-check-scan-flat

eco-check-scan: eco-check-scan-tile eco-check-scan-flat

eco-check-scan-tile:
	@$(SCAN_SHIFT) --netlist $(ECO_TILE_NETLIST) --work $(ECO_SIM_DIR)/scan_tile

eco-check-scan-flat: | $(ECO_CHECK_TARGET)
	@$(ECO_SCAN_TOP) --netlist $(ECO_CHECK_NETLIST) --used-spares $(ECO_USED_SPARES) --chain-list $(ECO_CHAINS) \
	  --bind netlist --jobs $(SCAN_JOBS) --work $(ECO_SIM_DIR)/scan_flat

# Bad input run: name, label, command, text of the fault
define eco_expect_failure
	@if $(3) > $(ECO_SIM_BAD_DIR)/$(1).log 2>&1; then \
	  cat $(ECO_SIM_BAD_DIR)/$(1).log; echo "FAIL: the check passed $(2)"; exit 1; \
	fi
	@grep -qF -- '$(4)' $(ECO_SIM_BAD_DIR)/$(1).log \
	  || { cat $(ECO_SIM_BAD_DIR)/$(1).log; echo "FAIL: the check failed on $(2), but not with '$(4)'"; exit 1; }
	@echo "caught $(2): $$(sed -n 's/^FAIL: //p' $(ECO_SIM_BAD_DIR)/$(1).log)"
endef

# The bad inputs run with each tile as its scan model: an unused spare flop
# spliced in after the lock flop, the lock flop's scan input tied low, a
# used-spare list without the lock flop, release 1.2's chain list, which
# lacks the lock flop, and release 1.2's fault of tile 0's scan inputs
# swapped at the top
eco-check-scan-bad: | $(ECO_CHECK_TARGET)
	@rm -rf $(ECO_SIM_BAD_DIR)/scan_* && mkdir -p $(ECO_SIM_BAD_DIR)
	@$(ECO_BREAK_NETLIST) unlisted_spare $(ECO_CHECK_NETLIST) $(ECO_USED_SPARES) $(ECO_SIM_BAD_DIR)/top_unlisted.v
	@$(ECO_BREAK_NETLIST) lock_si_cut $(ECO_CHECK_NETLIST) $(ECO_USED_SPARES) $(ECO_SIM_BAD_DIR)/top_lock_si.v
	@$(PYTHON) tests/cases/scan_break.py port $(ECO_CHECK_NETLIST) $(ECO_SIM_BAD_DIR)/top_port.v
	@awk '$$2 != "lock_flop"' $(ECO_USED_SPARES) > $(ECO_SIM_BAD_DIR)/without_lock.txt
	$(call eco_expect_failure,scan_unlisted,a top with an unlisted spare flop spliced in after the lock flop,\
	  $(ECO_SCAN_TOP) --netlist $(ECO_SIM_BAD_DIR)/top_unlisted.v --used-spares $(ECO_USED_SPARES) --bind model \
	  --work $(ECO_SIM_BAD_DIR)/scan_unlisted,is on a chain)
	$(call eco_expect_failure,scan_lock_si,a top with the lock flop's scan input tied low,\
	  $(ECO_SCAN_TOP) --netlist $(ECO_SIM_BAD_DIR)/top_lock_si.v --used-spares $(ECO_USED_SPARES) --bind model \
	  --work $(ECO_SIM_BAD_DIR)/scan_lock_si,reaches no scan input and no scan_out)
	$(call eco_expect_failure,scan_without_lock,a used-spare list without the lock flop,\
	  $(ECO_SCAN_TOP) --netlist $(ECO_CHECK_NETLIST) --used-spares $(ECO_SIM_BAD_DIR)/without_lock.txt --bind model \
	  --work $(ECO_SIM_BAD_DIR)/scan_without_lock,spare flop $(ECO_LOCK_FLOP) is on a chain)
	$(call eco_expect_failure,scan_old_chains,release 1.2's chain list,\
	  $(ECO_SCAN_TOP) --netlist $(ECO_CHECK_NETLIST) --used-spares $(ECO_USED_SPARES) \
	  --chain-list $(TOP_DIR)/scan_chains.txt --bind model --work $(ECO_SIM_BAD_DIR)/scan_old_chains,\
	  where the list has)
	$(call eco_expect_failure,scan_port,a top with tile 0's scan inputs swapped,\
	  $(ECO_SCAN_TOP) --netlist $(ECO_SIM_BAD_DIR)/top_port.v --used-spares $(ECO_USED_SPARES) --bind model \
	  --work $(ECO_SIM_BAD_DIR)/scan_port,enters gen_tile[0].u_tile scan_in[1])
	@echo "PASS: the scan shift check fails on every deliberate fault of the ECO's top"

# Four-state reset
# The lock must be known, and clear, from the first transfer after reset, in
# the patched RTL, the synthesized patched RTL and the ECO's netlist. The
# synthesized register and the lock flop both drive QN, which is the lock
# inverted in the first and the lock itself in the second, since the lock
# flop stores the lock inverted.
ECO_RESET_X = $(PYTHON) tests/reset_x/reset_x.py --testbench $(ECO_SRC)/tests/cases/reset_x_tb.sv \
  --num-tiles $(NUM_TILES)
ECO_LOCK_RTL := u_parser.config_locked
ECO_LOCK_SYNTH := \u_parser.config_locked_reg .QN
ECO_KNOWN_SYNTH = --known 'rtl:$(ECO_LOCK_RTL)=0' --known 'netlist:$(ECO_LOCK_SYNTH)=1'
ECO_KNOWN_FINAL = --known 'rtl:$(ECO_LOCK_RTL)=0' --known 'netlist:$(ECO_LOCK_FLOP).QN=0'

.PHONY: eco-check-reset-x-synth eco-check-reset-x-final

eco-check-reset-x: eco-check-reset-x-synth eco-check-reset-x-final

eco-check-reset-x-synth: | $(ECO_CHECK_TARGET)
	@$(ECO_RESET_X) --rtl-dir $(ECO_SRC)/rtl --top-netlist $(ECO_SYNTH_NETLIST) --tile-netlist $(RESET_X_TILE_NETLIST) \
	  $(ECO_KNOWN_SYNTH) --work $(ECO_SIM_DIR)/reset_x_synth

eco-check-reset-x-final: | $(ECO_CHECK_TARGET)
	@$(ECO_RESET_X) --rtl-dir $(ECO_SRC)/rtl --top-netlist $(ECO_CHECK_NETLIST) $(ECO_KNOWN_FINAL) \
	  --work $(ECO_SIM_DIR)/reset_x_final

# The bad inputs: release 1.2's fault on the patched RTL, the patched RTL
# with the lock's reset taken out, and the ECO's netlist with the lock's
# reset term held high
eco-check-reset-x-bad: | $(ECO_CHECK_TARGET)
	@rm -rf $(ECO_SIM_BAD_DIR)/reset_* && mkdir -p $(ECO_SIM_BAD_DIR)/reset_rtl $(ECO_SIM_BAD_DIR)/reset_lock_rtl
	@cp -r $(ECO_SRC)/rtl $(ECO_SIM_BAD_DIR)/reset_rtl/
	@patch -s -d $(ECO_SIM_BAD_DIR)/reset_rtl -p1 < tests/cases/reset_x_no_valid_reset.patch
	@cp -r $(ECO_SRC)/rtl $(ECO_SIM_BAD_DIR)/reset_lock_rtl/
	@patch -s -d $(ECO_SIM_BAD_DIR)/reset_lock_rtl -p1 < eco/cases/lock_without_reset.patch
	@$(ECO_BREAK_NETLIST) lock_without_reset $(ECO_CHECK_NETLIST) $(ECO_USED_SPARES) $(ECO_SIM_BAD_DIR)/reset_top.v
	$(call eco_expect_failure,reset_x,patched RTL whose output valid register has no reset,\
	  $(ECO_RESET_X) --rtl-dir $(ECO_SIM_BAD_DIR)/reset_rtl/rtl --known 'rtl:$(ECO_LOCK_RTL)=0' \
	  --work $(ECO_SIM_BAD_DIR)/reset_x,runs failed)
	$(call eco_expect_failure,reset_x_lock,patched RTL whose lock register has no reset,\
	  $(ECO_RESET_X) --rtl-dir $(ECO_SIM_BAD_DIR)/reset_lock_rtl/rtl --known 'rtl:$(ECO_LOCK_RTL)=0' \
	  --work $(ECO_SIM_BAD_DIR)/reset_x_lock,$(ECO_LOCK_RTL) is x)
	$(call eco_expect_failure,reset_x_lock_netlist,an ECO netlist whose lock flop keeps its start through reset,\
	  $(ECO_RESET_X) --rtl-dir $(ECO_SRC)/rtl --top-netlist $(ECO_SIM_BAD_DIR)/reset_top.v $(ECO_KNOWN_FINAL) \
	  --work $(ECO_SIM_BAD_DIR)/reset_x_lock_netlist,$(ECO_LOCK_FLOP).QN is x)
	@echo "PASS: the reset check fails on every deliberate fault of the ECO"

# Hand-off views against the ECO's own timing
# The top's views are written from the ECO's database and parasitics into a
# hand-off folder of its own, with the tile's hand-off files beside them, and
# checked as release 1.2's are. The tile's own view checks are release
# 1.2's, since the tile is unchanged.
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_HANDOFF_THREADS ?= $(HANDOFF_THREADS)
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_TOP_DB=$(ECO_CHECK_DB) HANDOFF_TOP_SPEF=$(ECO_CHECK_SPEF) \
  HANDOFF_TOP_GDS=$(ECO_CHECK_GDS) HANDOFF_THREADS=$(ECO_HANDOFF_THREADS) HANDOFF_TILE_TARGET= HANDOFF_TOP_TARGET=
eco_handoff = $(MAKE) --no-print-directory $(1) $(ECO_HANDOFF_VARS)

eco-check-handoff-liberty: | $(ECO_CHECK_TARGET)
	$(call eco_handoff,check-handoff-liberty-top-SS check-handoff-liberty-top-early-SS \
	  check-handoff-liberty-top-FF check-handoff-liberty-top-early-FF)

eco-check-handoff-liberty-bad: | $(ECO_CHECK_TARGET)
	$(call eco_handoff,check-handoff-liberty-top-bad check-handoff-liberty-top-early-bad)

# Workload power by group and unit
# Each level is priced on its own sign-off folder: the tile's of release 1.2
# and the ECO's configuration for the top. The used spare flop has a clock,
# so it is priced as a register, and the patch counts with the parser.
ECO_POWER_DIR = $(ECO_CHECK_DIR)/own/power
ECO_POWER_LOGS = $(ECO_POWER_DIR)/logs
ECO_POWER_TILE_SIGNOFF ?= build/signoff/$(TILE)
ECO_POWER_TOP_SIGNOFF ?= build/signoff/cesme_stc_lock
ECO_POWER_UNIT := parser and ring master

# Level: design, block Liberty, block cells, database, sign-off folder,
# output folder, used-spare list
eco_power_rows = env POWER_DESIGN=$(1) POWER_LIBS="$(LIBS_TT)" POWER_BLOCK_LIBS="$(2)" POWER_BLOCKS="$(3)" \
  POWER_DB=$(strip $(4)) POWER_SPEF=$(strip $(5))/parasitics/TT.spef POWER_PORTS=$(strip $(5))/power/ports.sdc \
  POWER_ACTIVITY=$(strip $(5))/activity/activity.tcl POWER_CLOCK_PORT=clk POWER_WHATIFS= POWER_OUT=$(strip $(6)) \
  POWER_USED_SPARES=$(strip $(7)) $(OPENROAD) -no_init -no_splash -exit -threads $(OWN_THREADS) \
  flow/checks/power_breakdown.tcl
ECO_POWER_TABLE = $(PYTHON) flow/checks/power_table.py --tiles $(NUM_TILES) --tolerance-pct $(POWER_TOLERANCE_PCT) \
  --tile-rows $(ECO_POWER_DIR)/$(TILE) --tile-report $(ECO_POWER_TILE_SIGNOFF)/report.json \
  --top-rows $(ECO_POWER_DIR)/cesme_stc_lock --used-unit '$(ECO_POWER_UNIT)'

.PHONY: eco-power-rows-tile eco-power-rows-top

eco-power-breakdown: eco-power-rows-tile eco-power-rows-top
	$(call own_check,power breakdown,$(ECO_POWER_LOGS)/power_breakdown.log,\
	  $(ECO_POWER_TABLE) --top-report $(ECO_POWER_TOP_SIGNOFF)/report.json --used-spares $(ECO_USED_SPARES) \
	  --out $(ECO_POWER_DIR)/power_tables.rst)

eco-power-rows-tile:
	@mkdir -p $(ECO_POWER_LOGS)
	$(call own_check,power rows $(TILE),$(ECO_POWER_LOGS)/power_rows_$(TILE).log,\
	  $(call eco_power_rows,$(TILE),,,$(TILE_DIR)/6_final.odb,$(ECO_POWER_TILE_SIGNOFF),$(ECO_POWER_DIR)/$(TILE),))

eco-power-rows-top: | $(ECO_CHECK_TARGET)
	@mkdir -p $(ECO_POWER_LOGS)
	$(call own_check,power rows cesme_stc_lock,$(ECO_POWER_LOGS)/power_rows_cesme_stc_lock.log,\
	  $(call eco_power_rows,cesme_stc_lock,$(TILE_LIB_TT),$(TILE),$(ECO_CHECK_DB),$(ECO_POWER_TOP_SIGNOFF),\
	  $(ECO_POWER_DIR)/cesme_stc_lock,$(ECO_USED_SPARES)))

# The rows must fail on a used-spare list without the lock flop, whose clock
# then makes it an unlisted spare, and the table on the ECO's figure of
# sign-off's raised by 10%, which the top's own cells must miss. The table's
# bad input needs the rows, not the table's own pass.
ECO_POWER_BAD_DIR = $(ECO_POWER_DIR)/bad

eco-power-breakdown-bad: eco-power-rows-tile eco-power-rows-top
	@mkdir -p $(ECO_POWER_BAD_DIR)
	@awk '$$2 != "lock_flop"' $(ECO_USED_SPARES) > $(ECO_POWER_BAD_DIR)/without_lock.txt
	$(call own_check_bad,power rows cesme_stc_lock,$(ECO_POWER_LOGS)/power_rows_bad.log,\
	  $(call eco_power_rows,cesme_stc_lock,$(TILE_LIB_TT),$(TILE),$(ECO_CHECK_DB),$(ECO_POWER_TOP_SIGNOFF),\
	  $(ECO_POWER_BAD_DIR)/cesme_stc_lock,$(ECO_POWER_BAD_DIR)/without_lock.txt),\
	  spare flop $(ECO_LOCK_FLOP) has a clock but is not in the used-spare list)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["power_mw"] = round(report["figures"]["power_mw"] * 1.1, 3); \
	  json.dump(report, open(sys.argv[2], "w"))' $(ECO_POWER_TOP_SIGNOFF)/report.json $(ECO_POWER_BAD_DIR)/report.json
	$(call own_check_bad,power breakdown,$(ECO_POWER_LOGS)/power_breakdown_bad.log,\
	  $(ECO_POWER_TABLE) --top-report $(ECO_POWER_BAD_DIR)/report.json --used-spares $(ECO_USED_SPARES) \
	  --out $(ECO_POWER_BAD_DIR)/power_tables.rst,own cells sums to)
	@test -f $(ECO_POWER_LOGS)/power_breakdown.log \
	  || { echo "FAIL: no table of the ECO's own inputs to hold the bad input against, run eco-power-breakdown"; exit 1; }
	@! grep -qF -- 'own cells sums to' $(ECO_POWER_LOGS)/power_breakdown.log \
	  || { echo "FAIL: the top's own cells miss sign-off's figure on the ECO's own inputs too"; exit 1; }

# Hand-off files of the ECO's top, with a manifest, and its abstract held
# to release 1.2's: the pins, outline and obstructions must not change
ECO_HANDOFF_FLAT = $(addprefix $(ECO_CHECK_DIR)/own/,flat_classes_func_SS.rpt flat_classes_func_FF.rpt \
  flat_timing_func_SS.rpt flat_timing_func_FF.rpt)

.PHONY: eco-handoff eco-check-lef eco-check-lef-bad
eco-handoff: | $(ECO_CHECK_TARGET)
	$(call eco_handoff,handoff HANDOFF_FLAT_REPORTS="$(ECO_HANDOFF_FLAT)")

eco-check-lef: | $(ECO_CHECK_TARGET)
	$(call eco_handoff,$(ECO_HANDOFF_DIR)/cesme_stc.lef)
	$(PYTHON) flow/eco/lef_compare.py views/cesme_stc.lef $(ECO_HANDOFF_DIR)/cesme_stc.lef

# The comparison must fail on the ECO's abstract with one pin moved by a
# track
eco-check-lef-bad: eco-check-lef
	@mkdir -p $(ECO_CHECK_DIR)
	@$(PYTHON) tests/cases/move_lef_pin.py $(ECO_HANDOFF_DIR)/cesme_stc.lef $(ECO_CHECK_DIR)/moved_pin.lef clk 0.144
	@if $(PYTHON) flow/eco/lef_compare.py views/cesme_stc.lef $(ECO_CHECK_DIR)/moved_pin.lef > $(ECO_CHECK_DIR)/lef_bad.log; then \
	  cat $(ECO_CHECK_DIR)/lef_bad.log; echo "FAIL: the abstract comparison passed a moved pin"; exit 1; \
	fi
	@grep -q '^FAIL: pin clk differs' $(ECO_CHECK_DIR)/lef_bad.log \
	  || { cat $(ECO_CHECK_DIR)/lef_bad.log; echo "FAIL: the abstract comparison did not name the moved pin"; exit 1; }
	@echo "eco lef fails on an abstract with clk moved, as it must"

.PHONY: cts clock-checks test-clock-checks

cts: $(BUILD)/cts/4_cts.odb

# CONTENT KEYS
$(KEYS)/tree: $(KEYS)/placed FORCE
	$(call key,$< flow/load.tcl flow/checks.tcl flow/held_cells.tcl flow/cts.tcl $(FUNC_SDC),$(shell openroad -version))

$(KEYS)/repair: $(KEYS)/tree FORCE
	$(call key,$< flow/load.tcl flow/checks.tcl flow/held_cells.tcl flow/cts_repair.tcl $(FUNC_SDC),NUM_CORES=$(NUM_CORES))

# CLOCK TREE AND REPAIR
# BUILD_DIR follows BUILD, so that a scratch build folder can run the stages
# on its own placed copy.
$(BUILD)/cts/4_1_cts.odb: $(KEYS)/tree $(BUILD)/place/3_2_placed.odb
	@mkdir -p $(dir $@)
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/cts.tcl,4_1_cts)

$(BUILD)/cts/4_cts.odb: $(KEYS)/repair $(BUILD)/cts/4_1_cts.odb
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/cts_repair.tcl,4_2_repair)

# CLOCK CHECKS
# Slew, insertion and skew on the repaired tree (or on CLOCK_DB, with
# CLOCK_SPEF_DIR once extracted) in both modes, and the trunk report on the
# routed database.
CLOCK_DB ?= $(BUILD)/cts/4_cts.odb
CLOCK_ROUTED_DB ?= $(BUILD)/final/6_final.odb
# The trunk reach ECO routes some trunk nets again after the trunk stage, so
# the routed database is compared with the shapes file that the ECO wrote.
TRUNK_SHAPES ?= $(BUILD)/route/trunk_shapes_eco.txt

clock-checks:
	@mkdir -p $(REPORTS)
	@failed=0; \
	for check in slew skew; do \
	  for mode in func shift; do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_MODE=$$mode $(OPENROAD) scripts/clock_$$check.tcl \
	      > $(REPORTS)/clock_$${check}_$$mode.txt 2>&1 || failed=1; \
	    grep -E "^(PASS|FAIL)|ERROR" $(REPORTS)/clock_$${check}_$$mode.txt; \
	  done; \
	done; \
	CLOCK_DB=$(CLOCK_ROUTED_DB) CLOCK_TRUNK_SHAPES=$(TRUNK_SHAPES) $(OPENROAD) scripts/clock_trunks.tcl \
	  > $(REPORTS)/clock_trunks.txt 2>&1 || failed=1; \
	grep -E "^(PASS|FAIL)|ERROR" $(REPORTS)/clock_trunks.txt; \
	exit $$failed

# Each clock check must fail on a damaged copy of the tree, and for that
# reason.
CLOCK_CASES := tests/cases/clock_checks

test-clock-checks: $(CLOCK_DB) $(CLOCK_ROUTED_DB)
	@mkdir -p $(REPORTS)
	CLOCK_DB=$(CLOCK_DB) CLOCK_CASE_OUT=$(REPORTS)/weak_spine.odb $(OPENROAD) $(CLOCK_CASES)/weak_spine.tcl
	@! CLOCK_DB=$(REPORTS)/weak_spine.odb CLOCK_MODE=func $(OPENROAD) scripts/clock_slew.tcl > $(REPORTS)/weak_spine.txt 2>&1
	@grep -E "^FAIL  slew  func  core_clk slow .* at clock_tap_[01]_(north|south)" $(REPORTS)/weak_spine.txt
	CLOCK_DB=$(CLOCK_DB) CLOCK_CASE_OUT=$(REPORTS)/late_branch.odb $(OPENROAD) $(CLOCK_CASES)/late_branch.tcl
	@! CLOCK_DB=$(REPORTS)/late_branch.odb CLOCK_MODE=func $(OPENROAD) scripts/clock_skew.tcl > $(REPORTS)/late_branch.txt 2>&1
	@grep -E "^FAIL  insertion  func  core_clk slow" $(REPORTS)/late_branch.txt
	@grep -E "^FAIL  skew       func  core_clk slow" $(REPORTS)/late_branch.txt
	CLOCK_DB=$(CLOCK_ROUTED_DB) CLOCK_CASE_OUT=$(REPORTS)/plain_spine.odb $(OPENROAD) $(CLOCK_CASES)/plain_spine.tcl
	@! CLOCK_DB=$(REPORTS)/plain_spine.odb CLOCK_TRUNK_SHAPES=$(TRUNK_SHAPES) $(OPENROAD) scripts/clock_trunks.tcl \
	  > $(REPORTS)/plain_spine.txt 2>&1
	@grep -E "^FAIL  trunks .* 1 off the clock_double rule," $(REPORTS)/plain_spine.txt
	CLOCK_DB=$(CLOCK_ROUTED_DB) CLOCK_CASE_OUT=$(REPORTS)/rerouted_trunk.odb $(OPENROAD) $(CLOCK_CASES)/rerouted_trunk.tcl
	@! CLOCK_DB=$(REPORTS)/rerouted_trunk.odb CLOCK_TRUNK_SHAPES=$(TRUNK_SHAPES) $(OPENROAD) scripts/clock_trunks.tcl \
	  > $(REPORTS)/rerouted_trunk.txt 2>&1
	@grep -E "^FAIL  trunk wires  2 of [0-9]+ trunk nets off" $(REPORTS)/rerouted_trunk.txt
	@grep -E "^  wire     clock_spine is not" $(REPORTS)/rerouted_trunk.txt
	CLOCK_DB=$(CLOCK_ROUTED_DB) CLOCK_CASE_OUT=$(REPORTS)/crowded_trunk.odb $(OPENROAD) $(CLOCK_CASES)/crowded_trunk.tcl
	@! CLOCK_DB=$(REPORTS)/crowded_trunk.odb CLOCK_TRUNK_SHAPES=$(TRUNK_SHAPES) $(OPENROAD) scripts/clock_trunks.tcl \
	  > $(REPORTS)/crowded_trunk.txt 2>&1
	@grep -E "^  spacing  .* to crowding_signal .*: 120 < 420" $(REPORTS)/crowded_trunk.txt
	@grep -E "^FAIL  trunk spacing .* [1-9][0-9]* below their spacing" $(REPORTS)/crowded_trunk.txt
	@echo "the clock checks fail on a weak spine driver, a late branch, a spine without its rule, rerouted trunk wires and a signal too close to a trunk, as they must"

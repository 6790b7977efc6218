.PHONY: power-groups test-power-groups

# POWER BY ROLE
# Sign-off's per-instance power of a finished run, grouped by role. The clock
# roles and the flops' clock-pin power come from a session on the same inputs
# as sign-off's own power session, which must agree with it instance by
# instance. Nothing is rebuilt, so a missing input stops the target.
POWER_DIR ?= build/signoff/bdm_channel
POWER_DB ?= $(BUILD)/final/6_final.odb
POWER_REPORTS ?= $(REPORTS)

power-groups:
	@for file in $(POWER_DIR)/power/instances.tsv $(POWER_DIR)/report.json $(POWER_DB); do \
	  test -f $$file || { echo "FAIL  power groups  $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(POWER_REPORTS)
	@POWER_DIR=$(POWER_DIR) POWER_DB=$(POWER_DB) POWER_ROLES=$(POWER_REPORTS)/clock_roles.tsv \
	  openroad -no_init -threads 4 -exit scripts/power_roles.tcl > $(POWER_REPORTS)/power_roles.log 2>&1 || \
	  { tail -n 20 $(POWER_REPORTS)/power_roles.log; echo "FAIL  power groups  see $(POWER_REPORTS)/power_roles.log"; exit 1; }
	@grep -E "FLW-09(04|12)" $(POWER_REPORTS)/power_roles.log
	@$(PYTHON) scripts/power_groups.py $(POWER_DIR)/power/instances.tsv $(POWER_DIR)/report.json \
	  $(POWER_REPORTS)/clock_roles.tsv --out $(POWER_REPORTS) > $(POWER_REPORTS)/power_groups.txt; \
	  status=$$?; cat $(POWER_REPORTS)/power_groups.txt; exit $$status

# The grouping must pass on a small consistent set of real rows and fail on
# each damaged copy of it, for that reason.
POWER_CASES := tests/cases/power_groups
POWER_GROUPS := $(PYTHON) scripts/power_groups.py

test-power-groups:
	@mkdir -p $(POWER_REPORTS)
	@$(POWER_GROUPS) $(POWER_CASES)/instances.tsv $(POWER_CASES)/report.json $(POWER_CASES)/roles.tsv \
	  > $(POWER_REPORTS)/power_case_sound.txt
	@! $(POWER_GROUPS) $(POWER_CASES)/garbled_row.tsv $(POWER_CASES)/report.json $(POWER_CASES)/roles.tsv \
	  > $(POWER_REPORTS)/power_case_garbled.txt
	@grep -E "^FAIL  power groups  .*garbled_row.tsv:6: 5 fields, expected 6$$" $(POWER_REPORTS)/power_case_garbled.txt
	@! $(POWER_GROUPS) $(POWER_CASES)/unknown_cell.tsv $(POWER_CASES)/report.json $(POWER_CASES)/roles.tsv \
	  > $(POWER_REPORTS)/power_case_unknown.txt
	@grep -E "^FAIL  power groups  no group for instance u_ped/place41371 \(cell sg13g2_dlhq_1\)$$" \
	  $(POWER_REPORTS)/power_case_unknown.txt
	@! $(POWER_GROUPS) $(POWER_CASES)/instances.tsv $(POWER_CASES)/report.json $(POWER_CASES)/missing_role.tsv \
	  > $(POWER_REPORTS)/power_case_missing.txt
	@grep -E "^FAIL  power groups  u_ped/held_gardner_q.* belongs on a clock tree but is not in the role table$$" \
	  $(POWER_REPORTS)/power_case_missing.txt
	@! $(POWER_GROUPS) $(POWER_CASES)/instances.tsv $(POWER_CASES)/report.json $(POWER_CASES)/extra_role.tsv \
	  > $(POWER_REPORTS)/power_case_extra.txt
	@grep -E "^FAIL  power groups  clkbuf_leaf_36_clock_tap_2_north is in the role table but not in sign-off's instances$$" \
	  $(POWER_REPORTS)/power_case_extra.txt
	@! $(POWER_GROUPS) $(POWER_CASES)/instances.tsv $(POWER_CASES)/wrong_total.json $(POWER_CASES)/roles.tsv \
	  > $(POWER_REPORTS)/power_case_total.txt
	@grep -E "^FAIL  power groups  total 0.3511 mW, sign-off 0.3611 mW" $(POWER_REPORTS)/power_case_total.txt
	@echo "power_groups.py fails on a garbled row, a cell without a group, a flop off the role table, a role without an instance and a wrong total, as it must"

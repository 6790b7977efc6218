NUM_CORES ?= 8
KAL_MULTS ?= 2
GPL_FAST ?= 0
export GPL_FAST

BUILD := build/bdm_channel
KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/bdm_channel/base
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

RTL := $(shell jq -r '.files[]' design.json)
FUNC_SDC := constraints/func/bdm_channel.sdc
SHIFT_SDC := constraints/shift/bdm_channel.sdc

.PHONY: all synth floorplan place check-floorplan test-check-floorplan test-flow-checks congestion picture early clean FORCE

all: place

synth: $(BUILD)/synth/1_synth.v
floorplan: $(BUILD)/floorplan/2_3_grid.odb
place: $(BUILD)/place/3_2_placed.odb

# CONTENT KEYS
# A stage reruns when the content of its inputs or the key of the stage
# before it changes. File dates are not trusted, because build/ outlives the
# checkouts that fill it.
define key
	@mkdir -p $(KEYS) $(LOGS) $(REPORTS)
	@sha256sum $(1) > $@.new && echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage into its log, and show the end of the log if it fails.
define run
	@echo "$(2)"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 40 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; exit 1; }
endef

$(KEYS)/synth: FORCE
	$(call key,design.json $(RTL) flow/config.mk $(FUNC_SDC),KAL_MULTS=$(KAL_MULTS) $(shell yosys -V))

$(KEYS)/floorplan: $(KEYS)/synth FORCE
	$(call key,$< flow/load.tcl flow/floorplan.tcl $(FUNC_SDC),$(shell openroad -version))

$(KEYS)/scan: $(KEYS)/floorplan FORCE
	$(call key,$< flow/load.tcl flow/scan_replace.tcl)

$(KEYS)/grid: $(KEYS)/scan FORCE
	$(call key,$< flow/load.tcl flow/power_grid.tcl)

$(KEYS)/global: $(KEYS)/grid FORCE
	$(call key,$< flow/load.tcl flow/global_place.tcl $(FUNC_SDC),NUM_CORES=$(NUM_CORES) GPL_FAST=$(GPL_FAST))

$(KEYS)/placed: $(KEYS)/global FORCE
	$(call key,$< flow/load.tcl flow/checks.tcl flow/detail_place.tcl flow/scan_enable.tcl $(FUNC_SDC),NUM_CORES=$(NUM_CORES) GPL_FAST=$(GPL_FAST))

# SYNTHESIS
$(BUILD)/synth/1_synth.v: $(KEYS)/synth
	@rm -rf $(ORFS_WORK)
	@mkdir -p $(dir $@)
	$(call run,$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) KAL_MULTS=$(KAL_MULTS) synth,1_synth)
	@cp $(ORFS_WORK)/reports/ihp-sg13g2/bdm_channel/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	@cp $(ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(BUILD)/floorplan/2_1_floorplan.odb: $(KEYS)/floorplan $(BUILD)/synth/1_synth.v
	@mkdir -p $(dir $@)
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(BUILD)/floorplan/2_2_scan.odb: $(KEYS)/scan $(BUILD)/floorplan/2_1_floorplan.odb
	$(call run,$(OPENROAD) flow/scan_replace.tcl,2_2_scan)

$(BUILD)/floorplan/2_3_grid.odb: $(KEYS)/grid $(BUILD)/floorplan/2_2_scan.odb
	$(call run,$(OPENROAD) flow/power_grid.tcl,2_3_grid)

# PLACEMENT
$(BUILD)/place/3_1_global.odb: $(KEYS)/global $(BUILD)/floorplan/2_3_grid.odb
	@mkdir -p $(dir $@)
	$(call run,$(OPENROAD) flow/global_place.tcl,3_1_global)

$(BUILD)/place/3_2_placed.odb: $(KEYS)/placed $(BUILD)/place/3_1_global.odb
	$(call run,$(OPENROAD) flow/detail_place.tcl,3_2_placed)

# LATER STAGES
# The clock tree, routing and finishing stages have their own rule files.
include flow/stages/cts.mk flow/stages/route.mk flow/stages/scan.mk flow/stages/power.mk

# CHECKS
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place/3_2_placed.def

# The check must fail on a placed DEF whose dec_valid pin was moved to the
# south edge, and for that reason.
test-check-floorplan: place
	@sed -f tests/cases/check_floorplan/wrong_pin_edge.sed $(BUILD)/place/3_2_placed.def > $(REPORTS)/wrong_pin_edge.def
	@! $(PYTHON) scripts/check_floorplan.py $(REPORTS)/wrong_pin_edge.def > $(REPORTS)/wrong_pin_edge.txt
	@grep "FAIL  pins *dec_valid lies on the south edge" $(REPORTS)/wrong_pin_edge.txt
	@echo "check_floorplan.py fails on a pin moved to the wrong edge, as it must"

# Each check of the flow must stop it on a damaged copy of the placed design.
test-flow-checks: place
	$(OPENROAD) flow/test_checks.tcl

# Global route of the placed design, for its congestion and its slack.
congestion: place
	$(call run,$(OPENROAD) flow/congestion.tcl,congestion)
	@grep -E "Total|Metal[1-5]|worst|tns" $(LOGS)/congestion.log | tail -n 12

# Placed layout: macros grey, halos and hold-cell reserve tan, Kalman group
# red, other flops green, other cells blue.
picture: place
	$(call run,$(OPENROAD) flow/picture.tcl,picture)
	$(KLAYOUT_PYTHON) flow/picture.py $(REPORTS)/placed_boxes.txt $(REPORTS)/placed.png 2400

# The same picture of the final layout, without its fill cells.
.PHONY: final-picture
final-picture: finish
	$(call run,PICTURE_DB=$(BUILD)/final/6_final.odb PICTURE_BOXES=$(REPORTS)/final_boxes.txt $(OPENROAD) flow/picture.tcl,final_picture)
	$(KLAYOUT_PYTHON) flow/picture.py $(REPORTS)/final_boxes.txt $(REPORTS)/final.png 2400

early: place
	signoff run signoff/bdm_channel.toml --early $(BUILD)/place/3_2_placed.odb

clean:
	rm -rf $(BUILD)

# SIGN-OFF
# The whole build to GDS, signoff itself, then the project's own checks on the
# final design, the clock checks on signoff's extraction. Every own check runs
# even when another fails, and any failure fails the target. signoff --record
# writes the run's figures to runs/signoff.csv, to be committed with the run.
SIGNOFF_OUT := build/signoff/bdm_channel
OWN_CHECKS := check-floorplan test-check-floorplan check-topmetal2 test-check-topmetal2 \
  scan-flush test-scan-flush xcheck
FINAL_CLOCK := CLOCK_DB=$(BUILD)/final/6_final.odb CLOCK_SPEF_DIR=$(CURDIR)/$(SIGNOFF_OUT)/parasitics

.PHONY: signoff xcheck power-sources
signoff: finish gds power-sources
	@signoff run signoff/bdm_channel.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) --record > $(LOGS)/signoff.log 2>&1; \
	  echo "signoff exit $$?" > $(REPORTS)/signoff_status.txt; \
	  tail -n 60 $(LOGS)/signoff.log
	@rm -f $(REPORTS)/own_checks.txt
	@for check in $(OWN_CHECKS) "clock-checks $(FINAL_CLOCK)" "test-clock-checks $(FINAL_CLOCK)"; do \
	  if $(MAKE) --no-print-directory $$check > $(LOGS)/own_$${check%% *}.log 2>&1; then \
	    echo "PASS  $${check%% *}" | tee -a $(REPORTS)/own_checks.txt; \
	  else \
	    echo "FAIL  $${check%% *} (see $(LOGS)/own_$${check%% *}.log)" | tee -a $(REPORTS)/own_checks.txt; \
	  fi; \
	done
	@grep -q "signoff exit 0" $(REPORTS)/signoff_status.txt
	@! grep -q "^FAIL" $(REPORTS)/own_checks.txt

# The routing stage's layer RC is fitted to sign-off's typical extraction of
# a whole run. A changed file must be committed with the run that made it.
LAYER_RC_RUN ?=
.PHONY: layer-rc
layer-rc:
	@test -n "$(LAYER_RC_RUN)" || { echo "set LAYER_RC_RUN to the name of the run"; exit 1; }
	LAYER_DB=$(BUILD)/final/6_final.odb LAYER_OUT=$(REPORTS)/layer_lengths.txt $(OPENROAD) scripts/layer_lengths.tcl
	python3 scripts/fit_layer_rc.py $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef $(REPORTS)/layer_lengths.txt \
	  $(LAYER_RC_RUN) > $(REPORTS)/layer_rc.tcl
	@mv $(REPORTS)/layer_rc.tcl flow/layer_rc.tcl
	@git diff --stat -- flow/layer_rc.tcl

# The IR feed points follow the final TopMetal1 straps. A changed file must
# be committed with the run that made it.
power-sources: finish
	ODB=$(BUILD)/final/6_final.odb OUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	@git diff --stat -- signoff/power_sources.toml

xcheck: finish
	scripts/xcheck.sh $(BUILD)/final/6_final.v
	scripts/xcheck.sh $(BUILD)/final/6_final.v --self-test

include flow/stages/views.mk

.PHONY: route finish gds eco route-picture check-topmetal2 test-check-topmetal2

route: $(BUILD)/route/5_4_trunk_reach.odb
eco: route
finish: $(BUILD)/final/6_final.odb
gds: $(BUILD)/final/6_final.gds

# CONTENT KEYS
# The routing key hashes the clock-tree database itself, so a new tree
# reroutes whichever stage built it.
$(KEYS)/route: $(BUILD)/cts/4_cts.odb FORCE
	$(call key,$< flow/load.tcl flow/checks.tcl flow/held_cells.tcl flow/layer_rc.tcl flow/route.tcl flow/clock_routing.tcl $(FUNC_SDC),NUM_CORES=$(NUM_CORES) $(shell openroad -version))

$(KEYS)/trunks: $(KEYS)/route FORCE
	$(call key,$< flow/load.tcl flow/checks.tcl flow/layer_rc.tcl flow/trunks.tcl flow/trunk_wires.tcl scripts/clock_tree.tcl flow/clock_routing.tcl $(FUNC_SDC),NUM_CORES=$(NUM_CORES))

$(KEYS)/detail: $(KEYS)/trunks FORCE
	$(call key,$< flow/load.tcl flow/route_detail.tcl flow/trunk_wires.tcl scripts/clock_tree.tcl flow/clock_routing.tcl,NUM_CORES=$(NUM_CORES))

$(KEYS)/eco: $(KEYS)/detail FORCE
	$(call key,$< flow/load.tcl flow/checks.tcl flow/layer_rc.tcl flow/route_eco.tcl flow/sram_outputs.tcl flow/eco_extract.tcl flow/trunk_wires.tcl scripts/clock_tree.tcl flow/clock_routing.tcl $(FUNC_SDC),NUM_CORES=$(NUM_CORES))

$(KEYS)/trunk_reach: $(KEYS)/eco FORCE
	$(call key,$< flow/load.tcl flow/trunk_reach_eco.tcl flow/trunk_reach_route.tcl flow/pin_reach.tcl flow/trunk_wires.tcl scripts/clock_tree.tcl scripts/clock_trunks.tcl flow/clock_routing.tcl,NUM_CORES=$(NUM_CORES))

$(KEYS)/finish: $(KEYS)/trunk_reach FORCE
	$(call key,$< flow/load.tcl flow/finish.tcl)

$(KEYS)/gds: $(KEYS)/finish FORCE
	$(call key,$< flow/gds.py,$(shell klayout -v))

# ROUTING AND ECO ROUND
# Global route with repair (5_1_global.odb), then the trunk nets routed alone
# and written as fixed wiring (5_1_trunks.odb), the detailed route of every
# other net beside them (5_2_route.odb), and the ECO round in a session of its
# own on that database's extraction, with the antenna rounds (5_3_eco.odb).
$(BUILD)/route/5_1_global.odb: $(KEYS)/route $(BUILD)/cts/4_cts.odb
	@mkdir -p $(dir $@)
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/route.tcl,5_1_global)
	@grep -E "FLW-0510" $(LOGS)/5_1_global.log

# A trunk gate over 0.9 of an antenna ratio stops the trunk stage with
# diodes listed beside it, and the next pass places the listed diodes before
# it routes, so the stage runs until it passes, at most five times.
$(BUILD)/route/5_1_trunks.odb: $(KEYS)/trunks $(BUILD)/route/5_1_global.odb
	@rm -f $(BUILD)/route/trunk_diodes.txt $(BUILD)/route/trunk_sizes.txt
	@for pass in 1 2 3 4 5; do \
	  echo "5_1_trunks pass $$pass"; \
	  if BUILD_DIR=$(BUILD) $(OPENROAD) flow/trunks.tcl > $(LOGS)/5_1_trunks_$$pass.log 2>&1; then \
	    cp $(LOGS)/5_1_trunks_$$pass.log $(LOGS)/5_1_trunks.log; exit 0; fi; \
	  grep -q "FLW-0867" $(LOGS)/5_1_trunks_$$pass.log || { tail -n 40 $(LOGS)/5_1_trunks_$$pass.log; exit 1; }; \
	done; echo "the trunk stage still lists diodes after five passes"; exit 1
	@grep -E "FLW-086[2346]|FLW-0869" $(LOGS)/5_1_trunks.log

$(BUILD)/route/5_2_route.odb: $(KEYS)/detail $(BUILD)/route/5_1_trunks.odb
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/route_detail.tcl,5_2_route)
	@grep -E "FLW-050[12]|FLW-0520" $(LOGS)/5_2_route.log

$(BUILD)/route/5_3_eco.odb: $(KEYS)/eco $(BUILD)/route/5_2_route.odb
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/route_eco.tcl,5_3_eco)
	@grep -E "FLW-0510|FLW-060[2356]|FLW-061[345]" $(LOGS)/5_3_eco.log

# TRUNK REACH ECO
# Trunk nets of the ECO round's database with Metal2 or Metal3 beyond the
# trunk report's reach of their own pins are routed again alone, through
# windows over their own pins, and written as fixed wiring
# (5_4_trunk_reach.odb). The stage also writes trunk_shapes_eco.txt, the
# trunk stage's shapes with those nets' lines replaced, which the later
# checks compare the trunk wires with.
$(BUILD)/route/5_4_trunk_reach.odb: $(KEYS)/trunk_reach $(BUILD)/route/5_3_eco.odb
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/trunk_reach_eco.tcl,5_4_trunk_reach)
	@grep -E "FLW-08(3[56]|5[78]|9[0138])" $(LOGS)/5_4_trunk_reach.log

# FILL AND FINAL VIEWS
$(BUILD)/final/6_final.odb: $(KEYS)/finish $(BUILD)/route/5_4_trunk_reach.odb
	@mkdir -p $(dir $@)
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/finish.tcl,6_finish)

$(BUILD)/final/6_final.gds: $(KEYS)/gds $(BUILD)/final/6_final.odb
	$(call run,$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final/6_final.def $@,6_gds)
	@tail -n 2 $(LOGS)/6_gds.log

# ROUTING-USE PICTURE
# Drawn wire over track length per 20 um tile on Metal2 to Metal5, from the
# final DEF.
route-picture: finish
	$(KLAYOUT_PYTHON) flow/route_picture.py $(BUILD)/final/6_final.def $(REPORTS)/route_use.png 1400 > $(REPORTS)/route_use.txt
	@cat $(REPORTS)/route_use.txt

# TOPMETAL2 CHECK
check-topmetal2: gds
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(BUILD)/final/6_final.gds

# The check must fail on a layout whose VDD net was given a TopMetal2 strap,
# and for that reason.
test-check-topmetal2: gds
	@mkdir -p $(REPORTS)
	@sed -f tests/cases/check_topmetal2/topmetal2_strap.sed $(BUILD)/final/6_final.def > $(REPORTS)/topmetal2_strap.def
	@grep -q "TopMetal2" $(REPORTS)/topmetal2_strap.def
	@$(KLAYOUT_PYTHON) flow/gds.py $(REPORTS)/topmetal2_strap.def $(REPORTS)/topmetal2_strap.gds > /dev/null
	@! $(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(REPORTS)/topmetal2_strap.gds > $(REPORTS)/topmetal2_strap.txt
	@grep "FAIL  TopMetal2 shape 134/0 in bdm_channel" $(REPORTS)/topmetal2_strap.txt
	@echo "check_topmetal2.py fails on a TopMetal2 strap, as it must"

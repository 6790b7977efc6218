.PHONY: views check-views test-check-views

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift

# FINAL DATABASE
# The views take the final files by their absolute paths, which no rule of
# the flow names, so make takes them as they stand and never keys or rebuilds
# the stages behind them. make finish gds (or make signoff) builds them.
FINAL := $(CURDIR)/$(BUILD)/final/6_final
VIEWS_ENV := VIEWS_DB=$(FINAL).odb VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK)

$(FINAL).odb $(FINAL).def $(FINAL).gds:
	@echo "$@ is missing: run make finish gds first"; exit 1

VIEW_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bdm_channel_$(corner).spef)
TIMING_VIEWS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEW_LIBERTY := $(foreach view,$(TIMING_VIEWS),$(VIEWS)/bdm_channel_$(view).lib)
VIEW_REPORTS := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/reports/timing_$(mode).txt) $(VIEWS)/reports/clock_trunks.txt

views: $(VIEWS)/bdm_channel.gds $(VIEWS)/bdm_channel.lef $(VIEW_LIBERTY) $(VIEW_SPEFS) $(VIEW_REPORTS) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/bdm_channel_$(mode).sdc)
	@ls -l $(VIEWS) $(VIEWS)/reports | grep -v '^total'
	@cat $(VIEWS)/parasitics.txt

$(VIEWS) $(VIEWS_WORK):
	@mkdir -p $@ $(LOGS)

# GDS
$(VIEWS)/bdm_channel.gds: $(FINAL).gds | $(VIEWS)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS)/bdm_channel.lef $(VIEWS)/bdm_channel.v $(VIEWS)/bdm_channel_physical.v &: $(FINAL).odb \
  flow/views_abstract.tcl flow/views_lef.py | $(VIEWS) $(VIEWS_WORK)
	$(call run,$(VIEWS_ENV) $(OPENROAD) flow/views_abstract.tcl,views_abstract)
	$(PYTHON) flow/views_lef.py $(VIEWS_WORK)/bdm_channel_abstract.lef $(VIEWS)/bdm_channel.lef

# PARASITICS
# Sign-off's own extraction when its run is newer than the final database,
# the flow's otherwise.
SIGNOFF_SPEF_DIR := $(SIGNOFF_OUT)/parasitics
SIGNOFF_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(SIGNOFF_SPEF_DIR)/$(corner).spef)
SPEF_SOURCE := $(if $(and $(wildcard $(SIGNOFF_SPEFS)),$(shell for spef in $(SIGNOFF_SPEFS); do \
  test -f $$spef -a $$spef -nt $(FINAL).odb || exit 0; done; echo newer)),signoff,flow)

ifeq ($(SPEF_SOURCE),signoff)
$(VIEWS)/bdm_channel_%.spef: $(SIGNOFF_SPEF_DIR)/%.spef | $(VIEWS)
	cp $< $@
	@echo "SPEF: sign-off's extraction, copied from $(SIGNOFF_SPEF_DIR)" > $(VIEWS)/parasitics.txt
else
$(VIEW_SPEFS) &: $(FINAL).odb flow/views_extract.tcl | $(VIEWS)
	$(call run,$(VIEWS_ENV) $(OPENROAD) flow/views_extract.tcl,views_extract)
	@echo "SPEF: the flow's extraction (flow/views_extract.tcl), since $(SIGNOFF_SPEF_DIR) holds no sign-off extraction newer than the database" > $(VIEWS)/parasitics.txt
endif

# CONSTRAINTS
# Each mode's SDC as sign-off reads it. The timing views are written from a
# copy of each mode's SDC without the port drivers, because the model would
# count the driver of the clock port into every arc.
NODRIVE_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/bdm_channel_$(mode)_nodrive.sdc)

$(VIEWS)/bdm_channel_%.sdc: constraints/%/bdm_channel.sdc | $(VIEWS)
	cp $< $@

$(NODRIVE_SDCS): $(VIEWS)/bdm_channel_%_nodrive.sdc: constraints/%/bdm_channel.sdc | $(VIEWS)
	@grep -v '^set_driving_cell ' $< > $@
	@test "$$(grep -c '^set_driving_cell ' $<)" = 1 || { echo "$< must set its port drivers in one line"; exit 1; }
	@! grep -q 'set_driving_cell\|set_input_transition' $@ || { echo "$@ still sets a port driver"; exit 1; }

# TIMING VIEWS
# One session for each mode and corner, with that corner alone loaded. Each
# session also writes the port timing that the view must match, and the clock
# arrival at the register that the mode's port budgets count from.
define timing_view
$(VIEWS)/bdm_channel_$(1)_%.lib: $(VIEWS)/bdm_channel_%.spef $(VIEWS)/bdm_channel_$(1)_nodrive.sdc $(FINAL).odb \
  flow/views_load.tcl flow/views_liberty.tcl flow/views_derate.py | $(VIEWS_WORK)
	$$(call run,$$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNERS=$$* $$(OPENROAD) flow/views_liberty.tcl,views_liberty_$(1)_$$*)
	@grep "^scaled" $$(LOGS)/views_liberty_$(1)_$$*.log

$(VIEWS)/reports/ports_$(1)_%.tsv $(VIEWS)/reports/reference_$(1)_%.tsv: $(VIEWS)/bdm_channel_$(1)_%.lib ;
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call timing_view,$(mode))))

# TIMING AND CLOCK REPORTS
# One session for each mode with all corners loaded. The trunk report keeps
# its verdict, and fails the views only when it did not finish.
$(VIEWS)/reports/timing_%.txt: $(VIEW_SPEFS) constraints/%/bdm_channel.sdc $(FINAL).odb \
  flow/views_load.tcl flow/views_timing.tcl scripts/clock_tree.tcl | $(VIEWS)
	$(call run,$(VIEWS_ENV) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODE=$* $(OPENROAD) flow/views_timing.tcl,views_timing_$*)

$(VIEWS)/reports/clock_trunks.txt: $(FINAL).odb scripts/clock_trunks.tcl scripts/clock_tree.tcl flow/trunk_wires.tcl | $(VIEWS)
	@mkdir -p $(dir $@)
	@CLOCK_DB=$(FINAL).odb CLOCK_TRUNK_SHAPES=$(CURDIR)/$(BUILD)/route/trunk_shapes_eco.txt $(OPENROAD) scripts/clock_trunks.tcl > $@.new 2>&1 || true
	@grep -E "^(PASS|FAIL)" $@.new || { tail -n 20 $@.new; echo "the trunk report did not finish"; exit 1; }
	@mv $@.new $@

# VIEW CHECKS
# The LEF against the final DEF, and each timing view against the port
# timing of the session that wrote it.
VIEWS_CHECK = $(PYTHON) scripts/check_views.py --def $(FINAL).def \
  $(foreach view,$(TIMING_VIEWS),--liberty $(VIEWS)/bdm_channel_$(view).lib $(VIEWS)/reports/ports_$(view).tsv)

check-views: views
	$(VIEWS_CHECK) --lef $(VIEWS)/bdm_channel.lef

# The check must fail on a LEF whose dec_valid pin was moved, for the pin and
# for the obstruction that now covers it, on a functional slow view whose
# dec_ready setup arc was scaled, and on a shift fast view whose scan_in[0]
# hold arc was scaled, each for that arc alone. A functional view held to the
# shift session's port timing must fail for its library name.
VIEWS_CASES := tests/cases/check_views

test-check-views: views
	@mkdir -p $(REPORTS)
	@sed -f $(VIEWS_CASES)/move_pin.sed $(VIEWS)/bdm_channel.lef > $(REPORTS)/moved_pin.lef
	@! cmp -s $(VIEWS)/bdm_channel.lef $(REPORTS)/moved_pin.lef || { echo "move_pin.sed left the LEF unchanged"; exit 1; }
	@! $(VIEWS_CHECK) --lef $(REPORTS)/moved_pin.lef > $(REPORTS)/moved_pin.txt
	@grep "^FAIL  pins *dec_valid differs from the DEF: Metal4 (2000.000, 1008.260, 2000.260, 1009.260) in the LEF only" $(REPORTS)/moved_pin.txt
	@grep "^FAIL  obstructions *an obstruction on Metal4 covers pin dec_valid" $(REPORTS)/moved_pin.txt
	@test "$$(grep -c '^FAIL  ' $(REPORTS)/moved_pin.txt)" = 2
	@awk -v pin=dec_ready -v check=setup_rising -v factor=1.5 -f $(VIEWS_CASES)/scale_arc.awk \
	  $(VIEWS)/bdm_channel_func_slow_1p08V_125C.lib > $(REPORTS)/scaled_arc.lib
	@! cmp -s $(VIEWS)/bdm_channel_func_slow_1p08V_125C.lib $(REPORTS)/scaled_arc.lib || { echo "scale_arc.awk left the view unchanged"; exit 1; }
	@! $(PYTHON) scripts/check_views.py --def $(FINAL).def --lef $(VIEWS)/bdm_channel.lef \
	  --liberty $(REPORTS)/scaled_arc.lib $(VIEWS)/reports/ports_func_slow_1p08V_125C.tsv > $(REPORTS)/scaled_arc.txt
	@grep "^FAIL  liberty *scaled_arc.lib: setup arc at dec_ready for core_clk" $(REPORTS)/scaled_arc.txt
	@test "$$(grep -c '^FAIL  ' $(REPORTS)/scaled_arc.txt)" = 1
	@awk -v pin='scan_in[0]' -v check=hold_rising -v factor=1.5 -f $(VIEWS_CASES)/scale_arc.awk \
	  $(VIEWS)/bdm_channel_shift_fast_1p32V_m40C.lib > $(REPORTS)/scaled_shift_arc.lib
	@! cmp -s $(VIEWS)/bdm_channel_shift_fast_1p32V_m40C.lib $(REPORTS)/scaled_shift_arc.lib || { echo "scale_arc.awk left the shift view unchanged"; exit 1; }
	@! $(PYTHON) scripts/check_views.py --def $(FINAL).def --lef $(VIEWS)/bdm_channel.lef \
	  --liberty $(REPORTS)/scaled_shift_arc.lib $(VIEWS)/reports/ports_shift_fast_1p32V_m40C.tsv > $(REPORTS)/scaled_shift_arc.txt
	@grep -F "FAIL  liberty      scaled_shift_arc.lib: hold arc at scan_in[0] for core_clk" $(REPORTS)/scaled_shift_arc.txt
	@test "$$(grep -c '^FAIL  ' $(REPORTS)/scaled_shift_arc.txt)" = 1
	@! $(PYTHON) scripts/check_views.py --def $(FINAL).def --lef $(VIEWS)/bdm_channel.lef \
	  --liberty $(VIEWS)/bdm_channel_func_slow_1p08V_125C.lib $(VIEWS)/reports/ports_shift_slow_1p08V_125C.tsv > $(REPORTS)/crossed_modes.txt
	@grep -F "FAIL  liberty      bdm_channel_func_slow_1p08V_125C.lib: library bdm_channel_func_slow_1p08V_125C was not written by the session of ports_shift_slow_1p08V_125C.tsv" $(REPORTS)/crossed_modes.txt
	@echo "check_views.py fails on a moved pin, on a scaled arc in each mode and on crossed modes, as it must"

# The views and their checks end sign-off's own checks.
OWN_CHECKS += views check-views test-check-views

# INTEGRATION TABLES
# The tables of the integration notes, written from the views of one run,
# which RUN names: make integration-tables RUN="P9a (RTL a650069)"
.PHONY: integration-tables
integration-tables: views
	@test -n "$(RUN)" || { echo "RUN must name the run that made the views"; exit 1; }
	$(PYTHON) scripts/integration_tables.py $(VIEWS) doc/integration_tables.rst --run "$(RUN)"

# CHIP READ
# The views as the chip reads them: the block placed in an outline of its
# strip, and its ports timed through each timing view against the port
# budgets, one mode and corner in each session.
CHIP_READ := $(BUILD)/chip_read
CHIP_REPORTS := $(foreach view,$(TIMING_VIEWS),$(CHIP_READ)/$(view).txt)
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

chip_budgets = $(PYTHON) scripts/chip_budgets.py --limits signoff/bdm_channel.limits.toml --mode $(call view_mode,$(1)) \
  --lef $(VIEWS)/bdm_channel.lef --sdc $(VIEWS)/bdm_channel_$(call view_mode,$(1))_effective.sdc \
  --reference $(VIEWS)/reports/reference_$(1).tsv --out-sdc $(2).sdc --out-budgets $(2)_budgets.tsv
chip_env = CHIP_VIEWS=$(VIEWS) CHIP_MODE=$(call view_mode,$(1)) CHIP_CORNER=$(call view_corner,$(1)) \
  CHIP_WORK=$(2)_work CHIP_SDC=$(2).sdc CHIP_BUDGETS=$(2)_budgets.tsv CHIP_REPORT=$(2)

.PHONY: chip-read test-chip-read
chip-read: $(CHIP_REPORTS)
	@grep -H "^PASS\|^FAIL" $(CHIP_REPORTS)

# A session that fails leaves its report aside, so that make runs it again.
$(CHIP_READ)/%.txt: $(VIEWS)/bdm_channel_%.lib $(VIEWS)/reports/reference_%.tsv $(VIEWS)/bdm_channel.lef $(VIEW_REPORTS) \
  signoff/bdm_channel.limits.toml scripts/chip_budgets.py scripts/chip_read.tcl
	@mkdir -p $(CHIP_READ)
	@$(call chip_budgets,$*,$(CHIP_READ)/$*)
	@$(call chip_env,$*,$(CHIP_READ)/$*) $(OPENROAD) scripts/chip_read.tcl > $(LOGS)/chip_read_$*.log 2>&1 || \
	  { cat $@ 2>/dev/null || tail -n 30 $(LOGS)/chip_read_$*.log; mv -f $@ $@.failed 2>/dev/null; \
	    echo "chip read $* failed, see $(LOGS)/chip_read_$*.log"; exit 1; }
	@rm -f $@.failed
	@cat $@

# The chip read must fail on a block moved 50 um south into the channelizer,
# on a block flipped to MX, which puts the channelizer and decoder pins on the
# wrong edges, on a slow functional view whose dec_ready setup arc reads 8 ns,
# which breaks its budget, and on a slow shift view whose scan_en setup arcs
# read 30 ns, which breaks its budget against each clock.
CHIP_CASE := $(REPORTS)/chip_read_cases
CHIP_SLOW := func_slow_1p08V_125C
CHIP_SHIFT := shift_slow_1p08V_125C

test-chip-read: $(CHIP_READ)/$(CHIP_SLOW).txt $(CHIP_READ)/$(CHIP_SHIFT).txt
	@mkdir -p $(CHIP_CASE)
	@$(call chip_budgets,$(CHIP_SLOW),$(CHIP_CASE)/moved) > /dev/null
	@! $(call chip_env,$(CHIP_SLOW),$(CHIP_CASE)/moved) CHIP_BLOCK_Y=970 \
	  $(OPENROAD) scripts/chip_read.tcl > $(CHIP_CASE)/moved.log 2>&1
	@grep "^FAIL  the block .* overlaps u_channelizer" $(CHIP_CASE)/moved.txt
	@$(call chip_budgets,$(CHIP_SLOW),$(CHIP_CASE)/flipped) > /dev/null
	@! $(call chip_env,$(CHIP_SLOW),$(CHIP_CASE)/flipped) CHIP_BLOCK_ORIENT=MX \
	  $(OPENROAD) scripts/chip_read.tcl > $(CHIP_CASE)/flipped.log 2>&1
	@grep -m1 -F "FAIL  pin chn_i[0] lies on north, not on the south edge" $(CHIP_CASE)/flipped.txt
	@test "$$(grep -c '^FAIL  pin .* lies on \(north\|south\), not on the' $(CHIP_CASE)/flipped.txt)" = 62
	@awk -v pin=dec_ready -v check=setup_rising -v to=8 -f $(VIEWS_CASES)/scale_arc.awk \
	  $(VIEWS)/bdm_channel_$(CHIP_SLOW).lib > $(CHIP_CASE)/late_ready.lib
	@$(call chip_budgets,$(CHIP_SLOW),$(CHIP_CASE)/late_ready) > /dev/null
	@! $(call chip_env,$(CHIP_SLOW),$(CHIP_CASE)/late_ready) CHIP_LIBERTY=$(CHIP_CASE)/late_ready.lib \
	  $(OPENROAD) scripts/chip_read.tcl > $(CHIP_CASE)/late_ready.log 2>&1
	@grep "^FAIL  dec_ready misses its 3.400 ns budget on setup" $(CHIP_CASE)/late_ready.txt
	@test "$$(grep -c '^FAIL  ' $(CHIP_CASE)/late_ready.txt)" = 1
	@awk -v pin=scan_en -v check=setup_rising -v to=30 -f $(VIEWS_CASES)/scale_arc.awk \
	  $(VIEWS)/bdm_channel_$(CHIP_SHIFT).lib > $(CHIP_CASE)/late_scan_en.lib
	@$(call chip_budgets,$(CHIP_SHIFT),$(CHIP_CASE)/late_scan_en) > /dev/null
	@! $(call chip_env,$(CHIP_SHIFT),$(CHIP_CASE)/late_scan_en) CHIP_LIBERTY=$(CHIP_CASE)/late_scan_en.lib \
	  $(OPENROAD) scripts/chip_read.tcl > $(CHIP_CASE)/late_scan_en.log 2>&1
	@grep "^FAIL  scan_en (core_clk) misses its 20.000 ns budget on setup" $(CHIP_CASE)/late_scan_en.txt
	@grep "^FAIL  scan_en (ring_clk) misses its 20.000 ns budget on setup" $(CHIP_CASE)/late_scan_en.txt
	@test "$$(grep -c '^FAIL  ' $(CHIP_CASE)/late_scan_en.txt)" = 2
	@echo "chip_read.tcl fails on a block in the channelizer, on a flipped block and on a broken port budget in each mode, as it must"

OWN_CHECKS += chip-read test-chip-read

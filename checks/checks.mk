# Project checks beside the sign-off command

CHECKS := clock_tree slvt_share lane_table m7_reservation scan_shift lef_abstract abstract_timing formal power_window tree_table pacing \
  pacing_rtl lane_budget floorplan_check macro_derate via_enclosure

# The proof, the pacing model and the lane budgets of the committed views read no layout,
# so they run with txbuf alone
LEVEL_FREE_CHECKS := formal pacing pacing_rtl lane_budget macro_derate
ifneq ($(LEVEL),txbuf)
CHECKS := $(filter-out $(LEVEL_FREE_CHECKS),$(CHECKS))
endif

# Each level's checks read its own layout, views, settings and sign-off runs, and build
# in its own folder
CHECKS_BUILD ?= $(LEVEL_BUILD)/checks
CHECK_SETTINGS := flow/settings.tcl
SIGNOFF_RUN := build/signoff/$(LEVEL)
POWER_CONFIG := signoff/$(LEVEL).toml

# Hand-off views of the level, by the name of their cell
CHECK_CELL := $(CELL_NAME)
CHECK_VIEW := $(VIEW_BUILD)/$(CHECK_CELL)

# Tables for the documents: txbuf's in doc/, another level's in a folder of its own there
ifeq ($(LEVEL),txbuf)
CHECK_TABLES := doc
else
CHECK_TABLES := doc/$(LEVEL)
endif

CHECK_DEF ?= $(FLOW_BUILD)/final/$(DESIGN).def
CHECK_SPEF = $(CHECKS_BUILD)/parasitics/$(subst /,_,$(basename $(CHECK_DEF))).spef
CHECK_JOBS ?= 4

# The shift simulation takes the placed design until the routed one exists
SCAN_DEF ?= $(firstword $(wildcard $(CHECK_DEF)) $(FLOW_BUILD)/detail_place/$(DESIGN).def)

# Libraries of each corner, macros with their only view
check_libs = $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

CHECK_ENV = CHECK_BUILD=$(CHECKS_BUILD) CHECK_JOBS=$(CHECK_JOBS) CHECK_SETTINGS=$(CHECK_SETTINGS) \
  CHECK_LIBS_SS='$(strip $(call check_libs,SS))' \
  CHECK_LIBS_TT='$(strip $(call check_libs,TT))' \
  CHECK_LIBS_FF='$(strip $(call check_libs,FF))'
CHECK_RUN = $(CHECK_ENV) openroad -exit -no_splash

.PHONY: checks checks-negative $(CHECKS) $(addsuffix -negative,$(CHECKS)) extract-negative clock_tree-missing \
  lane_table-weak_clock lane_table-short_high lef_abstract-closed_track lef_abstract-taller power_table load_enables power_table-negative \
  load_enables-negative formal-gate_without_grant floorplan_check-negative floorplan_check-settings \
  floorplan_check-turned_macro floorplan_check-lane_pin floorplan_check-narrow_spine path_classes path_classes-negative

# Run every check, and fail after all have run
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL,$$failed"; exit 1; fi; \
	echo "checks: PASS, $(words $(CHECKS)) of $(words $(CHECKS))"

# Extract the routed design, without the extractor's date, so that the manifest's sum
# of this hand-off SPEF holds for every extraction of one layout
$(CHECK_SPEF): $(CHECK_DEF) checks/extract.tcl
	@echo "extract: $(CHECK_DEF)"
	@mkdir -p $(@D)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$@.new $(CHECK_RUN) -threads $(CHECK_JOBS) checks/extract.tcl \
	  > $(CHECKS_BUILD)/extract.log 2>&1 || { grep '^extract: ' $(CHECKS_BUILD)/extract.log; tail -5 $(CHECKS_BUILD)/extract.log; exit 1; }
	@grep '^extract: ' $(CHECKS_BUILD)/extract.log
	@sed -i '1,10s/^\*DATE .*/*DATE ""/' $@.new
	@mv $@.new $@

# Checks of the routed design
clock_tree: $(CHECK_SPEF)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) $(CHECK_RUN) checks/clock_tree.tcl

lane_table: $(CHECK_SPEF)
	@mkdir -p $(CHECK_TABLES)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_LANE_TABLE=$(CHECK_TABLES)/lane_table.rst $(CHECK_RUN) checks/lane_table.tcl

slvt_share:
	@CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) checks/slvt_share.tcl 2>&1 | grep -v '^\[INFO ODB'

m7_reservation:
	@CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) checks/m7_reservation.tcl 2>&1 | grep -v '^\[INFO ODB'

scan_shift:
	@SCAN_DEF=$(SCAN_DEF) $(CHECK_ENV) checks/scan_shift.sh

# Power window of the workload run, against the one that the sign-off configuration states
power_window:
	@POWER_CONFIG=$(POWER_CONFIG) $(CHECK_ENV) checks/power_window.sh

# Power of a sign-off run by kind and by unit, and the activity of the load enables in the
# power window. Neither is a pass or fail of the design: both fail only when they can't run.
POWER_RUN ?= $(SIGNOFF_RUN)
POWER_TABLES = $(CHECKS_BUILD)/power_tables/$(notdir $(POWER_RUN))

power_table:
	@mkdir -p $(POWER_TABLES)
	@POWER_RUN=$(POWER_RUN) POWER_CLOCK_PINS=$(POWER_TABLES)/clock_pins.tsv $(CHECK_RUN) checks/register_clock_power.tcl \
	  > $(POWER_TABLES)/clock_pins.log 2>&1 || { tail -3 $(POWER_TABLES)/clock_pins.log; exit 1; }
	@grep '^register_clock_power: ' $(POWER_TABLES)/clock_pins.log
	@python3 checks/power_table.py $(POWER_RUN) --clock-pins $(POWER_TABLES)/clock_pins.tsv > $(POWER_TABLES)/power.rst \
	  || { tail -1 $(POWER_TABLES)/power.rst; exit 1; }
	@echo "power_table: PASS, tables in $(POWER_TABLES)/power.rst"

ENABLE_ENV = ENABLE_RUN='$(ENABLE_RUN)' ENABLE_GROUPS='$(ENABLE_GROUPS)'

load_enables:
	@POWER_CONFIG=$(POWER_CONFIG) $(CHECK_ENV) $(ENABLE_ENV) checks/load_enables.sh

# Checks of the hand-off views
CHECK_LEF ?= $(CHECK_VIEW).lef
CHECK_MODELS = CHECK_MODEL_SS=$(CHECK_VIEW)_slow.lib CHECK_MODEL_FF=$(CHECK_VIEW)_fast.lib CHECK_CELL=$(CHECK_CELL)

lef_abstract: $(CHECK_LEF)
	@CHECK_LEF=$(CHECK_LEF) CHECK_DEF=$(CHECK_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) python3 checks/lef_abstract.py

abstract_timing: $(CHECK_SPEF) $(CHECK_LEF) $(CHECK_VIEW)_slow.lib $(CHECK_VIEW)_fast.lib
	@mkdir -p $(CHECK_TABLES)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_LEF=$(CHECK_LEF) $(CHECK_MODELS) \
	  CHECK_CLOCK_TABLE=$(CHECK_TABLES)/integration_clocks.rst CHECK_HOLD_TABLE=$(CHECK_TABLES)/integration_hold.rst \
	  $(CHECK_RUN) checks/abstract_timing.tcl

# Via enclosure over the whole GDS. The sign-off command's deck reads a large die in windows and
# measures enclosure by projection, which misses a cut that lies short of a line end.
CHECK_GDS ?= $(FLOW_BUILD)/final/$(DESIGN).gds

via_enclosure: $(CHECK_GDS)
	@CHECK_GDS=$(CHECK_GDS) $(PYTHON_EXE) checks/via_enclosure.py

via_enclosure-negative:
	@mkdir -p $(NEGATIVE)
	@$(PYTHON_EXE) tests/cases/via_enclosure/make_layout.py short_end $(NEGATIVE)/short_end.gds
	@$(EXPECT_FAILURE) $(NEGATIVE)/via_enclosure.log via_enclosure \
	  env CHECK_GDS=$(NEGATIVE)/short_end.gds $(PYTHON_EXE) checks/via_enclosure.py
	@grep -q '^via_enclosure: V7.M7.EN.1, 3 V7 cuts, 2 with less' $(NEGATIVE)/via_enclosure.log \
	  || { echo "negative: FAIL, via_enclosure missed the two short V7 cuts of the bad input"; exit 1; }

# Renamed hand-off views of a level against the views, GDS and netlist under the design's name
RENAME_BUILD = $(LEVEL_BUILD)/rename_check
RENAME_PAIRS = $(foreach view,$(VIEW_FILES),$(DESIGN_VIEWS)/$(subst $(CELL_NAME),$(DESIGN),$(view)) $(VIEW_BUILD)/$(view)) \
  $(FINAL)/$(DESIGN).gds $(VIEW_BUILD)/$(CELL_NAME).gds $(FINAL)/$(DESIGN).v $(VIEW_BUILD)/$(CELL_NAME).v
RENAME_CHECK = $(PYTHON_EXE) checks/rename_check.py --from $(DESIGN) --to $(CELL_NAME) --equivalence '$(EQUIV_NETLISTS)'

rename_check:
ifeq ($(CELL_NAME),$(DESIGN))
	@echo "rename_check: FAIL, level $(LEVEL) keeps the design's name, so nothing is renamed; run it on a level such as txbuf_north"
	@exit 1
else
	@$(RENAME_CHECK) --run $(RENAME_BUILD)/equiv $(RENAME_PAIRS)
endif

# Proof of the descriptor read numbers on the RTL, with its clock gates read as load enables
FORMAL_RTL := rtl
FORMAL_SOURCES := $(addprefix $(FORMAL_RTL)/,txb_pkg.sv txb_desc_fetch.sv txb_rf_2p_128x64.sv)

formal:
	@formal/prove.sh $(FORMAL_RTL) $(CHECKS_BUILD)/formal

# Lane output budgets of the hand-off constraints, each grade against its receiver
lane_budget:
	@python3 checks/lane_budget.py $(LEVEL_VIEWS)/$(CELL_NAME)_func.sdc 483
	@python3 checks/lane_budget.py $(LEVEL_VIEWS)/$(CELL_NAME)_func_1000.sdc 450

lane_budget-negative:
	@mkdir -p $(NEGATIVE)
	@sed -f tests/cases/lane_budget/narrow_lane3.sed $(LEVEL_VIEWS)/$(CELL_NAME)_func_1000.sdc > $(NEGATIVE)/narrow_lane3.sdc
	@$(EXPECT_FAILURE) $(NEGATIVE)/lane_budget.log lane_budget python3 checks/lane_budget.py $(NEGATIVE)/narrow_lane3.sdc 450

# Paced rate of each speed grade in the reference model
pacing:
	@python3 checks/pacing.py tests/cases/pacing/grades.json

# Paced rate of the RTL at 1,000 MHz, with the gain written over AXI4-Lite
pacing_rtl:
	@CHECK_BUILD=$(CHECKS_BUILD) checks/pacing_rtl.sh

# Failing setup endpoints of a sign-off run by unit and class, in one mode at one corner
TIMING_RUN ?= $(SIGNOFF_RUN)
TIMING_MODE ?= func_1000
TIMING_CORNER ?= SS
TIMING_BELOW ?= 0.0

path_classes: $(FLOW_BUILD)/final/$(DESIGN).v
	@python3 checks/path_classes.py $(TIMING_RUN)/timing/$(TIMING_MODE)/$(TIMING_CORNER)/sta.tsv $< --below $(TIMING_BELOW) --list

path_classes-negative: $(FLOW_BUILD)/final/$(DESIGN).v
	@$(EXPECT_FAILURE) $(NEGATIVE)/path_classes.log path_classes python3 checks/path_classes.py \
	  tests/cases/path_classes/unparsed_slack.tsv $<

# Negative tests: each check must fail on a bad input
NEGATIVE := $(CHECKS_BUILD)/negative
EXPECT_FAILURE := tests/expect_failure.sh

NEGATIVE_CASES := extract-negative $(addsuffix -negative,$(CHECKS)) clock_tree-missing lane_table-weak_clock \
  lane_table-short_high lef_abstract-closed_track lef_abstract-taller floorplan_check-settings floorplan_check-turned_macro floorplan_check-lane_pin \
  path_classes-negative
ifeq ($(LEVEL),txbuf)
NEGATIVE_CASES += power_table-negative load_enables-negative formal-gate_without_grant
else
NEGATIVE_CASES += floorplan_check-narrow_spine
endif
ifneq ($(DESIGN),$(CELL_NAME))
NEGATIVE_CASES += rename_check-negative
endif

checks-negative: $(NEGATIVE_CASES)
	@echo "negative: PASS, every check failed on its bad input"

extract-negative:
	@$(EXPECT_FAILURE) $(NEGATIVE)/extract.log extract env CHECK_DEF=tests/cases/extract/unrouted.def \
	  CHECK_SPEF=$(NEGATIVE)/unrouted.spef $(CHECK_RUN) checks/extract.tcl

# A hold buffer ahead of one port buffer and another port buffer drawn away from its
# pin, in a copy of the placed design. The case passes only if the check fails on both.
PLACED_DEF := $(FLOW_BUILD)/detail_place/$(DESIGN).def

$(NEGATIVE)/hold_before_port.def: $(FLOW_BUILD)/detail_place/$(DESIGN).odb tests/cases/floorplan_check/hold_before_port.tcl
	@mkdir -p $(@D)
	@CHECK_DEF=$(PLACED_DEF) BAD_DEF=$@ openroad -exit -no_splash tests/cases/floorplan_check/hold_before_port.tcl \
	  > $(NEGATIVE)/hold_before_port.log 2>&1 || { tail -5 $(NEGATIVE)/hold_before_port.log; exit 1; }

floorplan_check-negative: $(NEGATIVE)/hold_before_port.def
	@$(EXPECT_FAILURE) $(NEGATIVE)/floorplan_check.log floorplan_check env CHECK_DEF=$< CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  openroad -exit -no_splash checks/floorplan_check.tcl
	@grep "^FAIL: every pin's first or last cell is its port buffer" $(NEGATIVE)/floorplan_check.log \
	  && grep "^FAIL: port buffers within" $(NEGATIVE)/floorplan_check.log \
	  || { echo "negative: FAIL, floorplan_check missed a port buffer fault"; exit 1; }

# Settings off the floorplan and scan targets, on the placed design
floorplan_check-settings: $(FLOW_BUILD)/detail_place/$(DESIGN).odb
	@$(EXPECT_FAILURE) $(NEGATIVE)/floorplan_check_settings.log floorplan_check env CHECK_DEF=$(PLACED_DEF) \
	  CHECK_SETTINGS=tests/cases/floorplan_check/bad_settings.tcl openroad -exit -no_splash checks/floorplan_check.tcl

# A bank macro turned a quarter, a lane pin on the south edge, and the spine of the one-row
# plan narrowed to 12.9 um, each in a copy of the placed design. A case passes only if the
# check fails on the rule that the case breaks.
$(NEGATIVE)/floorplan/%.def: $(FLOW_BUILD)/detail_place/$(DESIGN).odb tests/cases/floorplan_check/%.tcl
	@mkdir -p $(@D)
	@CHECK_DEF=$(PLACED_DEF) BAD_DEF=$@ openroad -exit -no_splash tests/cases/floorplan_check/$*.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	@grep '^case: ' $(@D)/$*.log

define floorplan_bad_input
	@$(EXPECT_FAILURE) $(NEGATIVE)/floorplan_$(1).log floorplan_check env CHECK_DEF=$(NEGATIVE)/floorplan/$(1).def \
	  CHECK_SETTINGS=$(CHECK_SETTINGS) openroad -exit -no_splash checks/floorplan_check.tcl
	@grep "^FAIL: $(2)" $(NEGATIVE)/floorplan_$(1).log \
	  || { echo "negative: FAIL, floorplan_check missed $(3)"; exit 1; }
endef

floorplan_check-turned_macro: $(NEGATIVE)/floorplan/turned_macro.def
	$(call floorplan_bad_input,turned_macro,every macro in R0,the macro turned to R90)

floorplan_check-lane_pin: $(NEGATIVE)/floorplan/lane_pin_south.def
	$(call floorplan_bad_input,lane_pin_south,pins on their edges,the lane pin on the south edge)

floorplan_check-narrow_spine: $(NEGATIVE)/floorplan/narrow_spine.def
	$(call floorplan_bad_input,narrow_spine,spine,the narrow spine)

# Clock tree cells, leaves and power, and no clock gate behind another
tree_table: $(CHECK_DEF)
	@python3 checks/tree_table.py $(CHECK_DEF) $(wildcard $(POWER_RUN)/power/instances.tsv)

tree_table-negative:
	@$(EXPECT_FAILURE) $(NEGATIVE)/tree_table.log tree_table python3 checks/tree_table.py tests/cases/tree_table/nested_gate.def

slvt_share-negative:
	@$(EXPECT_FAILURE) $(NEGATIVE)/slvt_share.log slvt_share env CHECK_DEF=tests/cases/slvt_share/mostly_slvt.def \
	  $(CHECK_RUN) checks/slvt_share.tcl

m7_reservation-negative:
	@$(EXPECT_FAILURE) $(NEGATIVE)/m7_reservation.log m7_reservation env CHECK_DEF=tests/cases/m7_reservation/blocked_tracks.def \
	  $(CHECK_RUN) checks/m7_reservation.tcl

$(NEGATIVE)/slow_leaf.spef: $(CHECK_SPEF) tests/cases/parasitics/slow_net.py
	@mkdir -p $(@D)
	@python3 tests/cases/parasitics/slow_net.py $< $@ --clock-leaf

clock_tree-negative: $(NEGATIVE)/slow_leaf.spef
	@$(EXPECT_FAILURE) $(NEGATIVE)/clock_tree.log clock_tree env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$< \
	  $(CHECK_RUN) checks/clock_tree.tcl

clock_tree-missing:
	@$(EXPECT_FAILURE) $(NEGATIVE)/clock_tree_missing.log clock_tree env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(NEGATIVE)/missing.spef \
	  $(CHECK_RUN) checks/clock_tree.tcl

$(NEGATIVE)/slow_lane.spef: $(CHECK_SPEF) tests/cases/parasitics/slow_net.py
	@mkdir -p $(@D)
	@python3 tests/cases/parasitics/slow_net.py $< $@ --port lane3_clk

# A slow lane clock must fail both functional modes, each on its own verdict line
lane_table-negative: $(NEGATIVE)/slow_lane.spef
	@$(EXPECT_FAILURE) $(NEGATIVE)/lane_table.log lane_table env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$< \
	  CHECK_LANE_TABLE=$(NEGATIVE)/lane_table.rst $(CHECK_RUN) checks/lane_table.tcl
	@for mode in func func_1000; do \
	  grep "^lane_table: $$mode FAIL" $(NEGATIVE)/lane_table.log \
	  || { echo "negative: FAIL, lane_table passed the slow lane clock in $$mode"; exit 1; }; \
	done

# A weak forwarding inverter on lane 3, whose clock then falls short of the high time in both modes
$(NEGATIVE)/weak_forwarding.def: $(CHECK_DEF) tests/cases/lane_table/weak_forwarding.py
	@mkdir -p $(@D)
	@python3 tests/cases/lane_table/weak_forwarding.py $< $@ 3

lane_table-weak_clock: $(NEGATIVE)/weak_forwarding.def $(CHECK_SPEF)
	@$(EXPECT_FAILURE) $(NEGATIVE)/lane_table_weak.log lane_table env CHECK_DEF=$< CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_LANE_TABLE=$(NEGATIVE)/lane_table_weak.rst $(CHECK_ENV) CHECK_BUILD=$(NEGATIVE) openroad -exit -no_splash checks/lane_table.tcl
	@for mode in func func_1000; do \
	  grep "^lane_table: miss in $$mode ss lane 3: clock high" $(NEGATIVE)/lane_table_weak.log \
	  || { echo "negative: FAIL, lane_table passed the short high time of lane 3 in $$mode"; exit 1; }; \
	done

# Lane 3's clock falls early and is high for about 470 ps at its pin in both modes, which misses the
# 480 ps of func and meets the 450 ps of func_1000. Only func may fail, on lane 3's high time alone.
$(NEGATIVE)/short_high/functional.tcl: tests/cases/lane_table/short_high.py $(wildcard constraints/*)
	@python3 tests/cases/lane_table/short_high.py constraints $(@D) 3

lane_table-short_high: $(NEGATIVE)/short_high/functional.tcl $(CHECK_SPEF)
	@$(EXPECT_FAILURE) $(NEGATIVE)/lane_table_short_high.log lane_table env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_CONSTRAINTS=$(NEGATIVE)/short_high CHECK_LANE_TABLE=$(NEGATIVE)/lane_table_short_high.rst $(CHECK_ENV) \
	  CHECK_BUILD=$(NEGATIVE)/short_high openroad -exit -no_splash checks/lane_table.tcl
	@log=$(NEGATIVE)/lane_table_short_high.log; \
	grep "^lane_table: func FAIL" $$log && grep "^lane_table: miss in func ss lane 3: clock high" $$log \
	  || { echo "negative: FAIL, lane_table passed lane 3's short high time in func"; exit 1; }; \
	grep "^lane_table: func_1000 PASS" $$log \
	  || { echo "negative: FAIL, lane_table failed func_1000, whose 450 ps lane 3's high time meets"; exit 1; }; \
	if grep "^lane_table: miss in func " $$log | grep -v "^lane_table: miss in func [sf][sf] lane 3: clock high"; then \
	  echo "negative: FAIL, lane_table failed func on more than lane 3's high time"; exit 1; \
	fi
	@echo "negative: lane_table failed func and passed func_1000 on lane 3's short high time"

$(NEGATIVE)/cut_clock.def: $(SCAN_DEF) tests/cases/scan_shift/cut_clock.py
	@mkdir -p $(@D)
	@python3 tests/cases/scan_shift/cut_clock.py $< $@

scan_shift-negative: $(NEGATIVE)/cut_clock.def
	@$(EXPECT_FAILURE) $(NEGATIVE)/scan_shift.log scan_shift env SCAN_DEF=$< $(CHECK_ENV) CHECK_BUILD=$(NEGATIVE) \
	  checks/scan_shift.sh

power_window-negative:
	@$(EXPECT_FAILURE) $(NEGATIVE)/power_window.log power_window env $(CHECK_ENV) \
	  checks/power_window.sh tests/cases/power_window/cut_short.args

# An instance table with a line cut short, and a configuration without a power window
power_table-negative:
	@$(EXPECT_FAILURE) $(NEGATIVE)/power_table.log power_table python3 checks/power_table.py tests/cases/power_table/cut_line \
	  --clock-pins tests/cases/power_table/cut_line/clock_pins.tsv

load_enables-negative:
	@$(EXPECT_FAILURE) $(NEGATIVE)/load_enables.log load_enables env POWER_CONFIG=tests/cases/load_enables/no_window.toml \
	  $(CHECK_ENV) $(ENABLE_ENV) CHECK_BUILD=$(NEGATIVE) checks/load_enables.sh

# The macros' check derates against the kit's SS/TT ratios, and a copy of the constraints with the
# setup factor at the delay derate's 1.10
macro_derate:
	@python3 checks/macro_derate.py $(LIB_DIR) constraints/common.tcl

macro_derate-negative:
	@mkdir -p $(NEGATIVE)
	@sed 's/^set macro_check_late .*/set macro_check_late 1.10/' constraints/common.tcl > $(NEGATIVE)/common.tcl
	@$(EXPECT_FAILURE) $(NEGATIVE)/macro_derate.log macro_derate python3 checks/macro_derate.py $(LIB_DIR) $(NEGATIVE)/common.tcl

# The reset value of PACE_GAIN left in place at 1,000 MHz
pacing-negative:
	@$(EXPECT_FAILURE) $(NEGATIVE)/pacing.log pacing python3 checks/pacing.py tests/cases/pacing/reset_gain_at_1000.json

# The same on the RTL. It must fail on the rate that 160 paces (426.667 Gb/s within 0.01%), not on a stall or a crash.
pacing_rtl-negative:
	@$(EXPECT_FAILURE) $(NEGATIVE)/pacing_rtl.log pacing_rtl env CHECK_BUILD=$(NEGATIVE) checks/pacing_rtl.sh \
	  tests/cases/pacing/reset_gain_at_1000.args
	@sed -n 's/^pacing_rtl: FAIL, PACE_GAIN 160 at 1000 ps gives \([0-9.]*\) Gb\/s.*/\1/p' $(NEGATIVE)/pacing_rtl.log \
	  | awk '{ found = 1; if ($$1 < 426.624 || $$1 > 426.709) exit 1 } END { exit !found }' \
	  || { echo "negative: FAIL, pacing_rtl did not fail on 426.7 Gb/s at PACE_GAIN 160"; exit 1; }
	@echo "negative: pacing_rtl failed on 426.7 Gb/s"

# Testbench faults
# The sign-off command plants every patch of tests/cases/bench as a [[fault]] of signoff/txbuf.toml
# and expects the bench run named there to fail, so none of them needs a target here.

# A lane pin moved by one track, a reserved track closed, a block taller than its die
$(NEGATIVE)/%.lef: $(CHECK_LEF) tests/cases/lef_abstract/spoil.py
	@mkdir -p $(@D)
	@python3 tests/cases/lef_abstract/spoil.py $< $@ $*

lef_abstract-negative: $(NEGATIVE)/moved_pin.lef
	@$(EXPECT_FAILURE) $(NEGATIVE)/lef_abstract.log lef_abstract env CHECK_LEF=$< CHECK_DEF=$(CHECK_DEF) \
	  CHECK_SETTINGS=$(CHECK_SETTINGS) LEF_FILES='$(LEF_FILES)' python3 checks/lef_abstract.py

lef_abstract-closed_track: $(NEGATIVE)/closed_track.lef
	@$(EXPECT_FAILURE) $(NEGATIVE)/lef_abstract_track.log lef_abstract env CHECK_LEF=$< CHECK_DEF=$(CHECK_DEF) \
	  CHECK_SETTINGS=$(CHECK_SETTINGS) LEF_FILES='$(LEF_FILES)' python3 checks/lef_abstract.py

lef_abstract-taller: $(NEGATIVE)/taller.lef
	@$(EXPECT_FAILURE) $(NEGATIVE)/lef_abstract_size.log lef_abstract env CHECK_LEF=$< CHECK_DEF=$(CHECK_DEF) \
	  CHECK_SETTINGS=$(CHECK_SETTINGS) LEF_FILES='$(LEF_FILES)' python3 checks/lef_abstract.py

# Host setup arcs 20 ps longer in the fast model. The case passes only if the check names
# the setup of the host inputs in both functional modes, so that a miss of another group or
# of one mode alone does not count as the fault's.
$(NEGATIVE)/late_host_setup.lib: $(CHECK_VIEW)_fast.lib tests/cases/abstract_timing/late_host_setup.py
	@mkdir -p $(@D)
	@python3 tests/cases/abstract_timing/late_host_setup.py $< $@

abstract_timing-negative: $(CHECK_SPEF) $(NEGATIVE)/late_host_setup.lib
	@$(EXPECT_FAILURE) $(NEGATIVE)/abstract_timing.log abstract_timing env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_LEF=$(CHECK_LEF) $(CHECK_MODELS) CHECK_MODEL_FF=$(NEGATIVE)/late_host_setup.lib \
	  CHECK_CLOCK_TABLE=$(NEGATIVE)/integration_clocks.rst CHECK_HOLD_TABLE=$(NEGATIVE)/integration_hold.rst $(CHECK_ENV) CHECK_BUILD=$(NEGATIVE) \
	  openroad -exit -no_splash checks/abstract_timing.tcl
	@for mode in func func_1000; do \
	  grep "^abstract_timing: $$mode ff constraints host setup inputs" $(NEGATIVE)/abstract_timing.log \
	  || { echo "negative: FAIL, abstract_timing missed the late host setup arcs in $$mode"; exit 1; }; \
	done

# Prove a patched copy of the RTL and expect a counterexample
define formal_bad_input
	@rm -rf $(NEGATIVE)/$(1)_rtl
	@mkdir -p $(NEGATIVE)/$(1)_rtl
	@cp $(FORMAL_SOURCES) $(NEGATIVE)/$(1)_rtl/
	@patch -s -p2 -d $(NEGATIVE)/$(1)_rtl < tests/cases/formal/$(2).patch
	@$(EXPECT_FAILURE) $(NEGATIVE)/$(1).log formal formal/prove.sh $(NEGATIVE)/$(1)_rtl $(NEGATIVE)/$(1)_proof
	@grep -q '^formal: FAIL, counterexample' $(NEGATIVE)/$(1).log \
	  || { echo "negative: FAIL, $(1) stopped without a counterexample"; exit 1; }
endef

# A grant that leaves its read number free
formal-negative:
	$(call formal_bad_input,formal,grant_not_busy)

# A class gate that stays closed at a grant, so the next number does not move
formal-gate_without_grant:
	$(call formal_bad_input,formal_gate,gate_without_grant)

# Bad renamed views, each run through its own comparison, which must fail: a shape moved
# and a standard cell renamed in the GDS, one value changed in the LEF, a timing model and
# a constraint file, one gate changed in the netlist, a view left under the design's name,
# a missing view, and constraints without the design's name
RENAME_NEGATIVE = $(NEGATIVE)/rename
RENAME_SPOIL = $(PYTHON_EXE) tests/cases/rename/spoil.py
RENAME_CASES := moved_shape cell_name lef_value lib_value sdc_value gate unrenamed missing no_design
.PHONY: rename_check rename_check-negative $(addprefix rename_check-,$(RENAME_CASES))

# Spoil the output of one view and compare it with its input: case, view, comparison, input
define rename_bad_output
	@rm -rf $(RENAME_NEGATIVE)/$(1)
	@mkdir -p $(RENAME_NEGATIVE)/$(1)
	@$(RENAME_SPOIL) $(VIEW_BUILD)/$(2) $(RENAME_NEGATIVE)/$(1)/$(2) $(1)
	@$(EXPECT_FAILURE) $(RENAME_NEGATIVE)/$(1).log rename_check $(RENAME_CHECK) --run $(RENAME_NEGATIVE)/$(1)/equiv \
	  $(4) $(RENAME_NEGATIVE)/$(1)/$(2)
	@grep "^rename_check: $(2) $(3) FAIL" $(RENAME_NEGATIVE)/$(1).log \
	  || { echo "negative: FAIL, the $(3) comparison of $(2) passed case $(1)"; exit 1; }
endef

rename_check-moved_shape rename_check-cell_name: rename_check-%:
	$(call rename_bad_output,$*,$(CELL_NAME).gds,layout,$(FINAL)/$(DESIGN).gds)

rename_check-lef_value:
	$(call rename_bad_output,lef_value,$(CELL_NAME).lef,text,$(DESIGN_VIEWS)/$(DESIGN).lef)

rename_check-lib_value:
	$(call rename_bad_output,lib_value,$(CELL_NAME)_fast.lib,text,$(DESIGN_VIEWS)/$(DESIGN)_fast.lib)

rename_check-sdc_value:
	$(call rename_bad_output,sdc_value,$(CELL_NAME)_shift.sdc,text,$(DESIGN_VIEWS)/$(DESIGN)_shift.sdc)

rename_check-unrenamed:
	@rm -rf $(RENAME_NEGATIVE)/unrenamed
	@mkdir -p $(RENAME_NEGATIVE)/unrenamed
	@$(RENAME_SPOIL) $(DESIGN_VIEWS)/$(DESIGN)_slow.lib $(RENAME_NEGATIVE)/unrenamed/$(CELL_NAME)_slow.lib unrenamed
	@$(EXPECT_FAILURE) $(RENAME_NEGATIVE)/unrenamed.log rename_check $(RENAME_CHECK) \
	  $(DESIGN_VIEWS)/$(DESIGN)_slow.lib $(RENAME_NEGATIVE)/unrenamed/$(CELL_NAME)_slow.lib
	@grep "^rename_check: $(CELL_NAME)_slow.lib text FAIL" $(RENAME_NEGATIVE)/unrenamed.log \
	  || { echo "negative: FAIL, the check passed a view left under the design's name"; exit 1; }

# The equivalence proof itself must refuse the gate, with exit 1, beside the text comparison
rename_check-gate:
	$(call rename_bad_output,gate,$(CELL_NAME).v,equivalence,$(FINAL)/$(DESIGN).v)
	@grep -q "^rename_check: $(CELL_NAME).v equivalence FAIL, .*, exit 1 " $(RENAME_NEGATIVE)/gate.log \
	  || { echo "negative: FAIL, the equivalence proof did not refuse the changed gate"; exit 1; }

rename_check-missing:
	@$(EXPECT_FAILURE) $(RENAME_NEGATIVE)/missing.log rename_check $(RENAME_CHECK) \
	  $(DESIGN_VIEWS)/$(DESIGN).lef $(RENAME_NEGATIVE)/missing/$(CELL_NAME).lef
	@grep "^rename_check: $(CELL_NAME).lef files FAIL" $(RENAME_NEGATIVE)/missing.log \
	  || { echo "negative: FAIL, the check passed a missing view"; exit 1; }

rename_check-no_design:
	@rm -rf $(RENAME_NEGATIVE)/no_design
	@mkdir -p $(RENAME_NEGATIVE)/no_design
	@$(RENAME_SPOIL) $(DESIGN_VIEWS)/$(DESIGN)_func.sdc $(RENAME_NEGATIVE)/no_design/$(DESIGN)_func.sdc no_design
	@cp $(RENAME_NEGATIVE)/no_design/$(DESIGN)_func.sdc $(RENAME_NEGATIVE)/no_design/$(CELL_NAME)_func.sdc
	@$(EXPECT_FAILURE) $(RENAME_NEGATIVE)/no_design.log rename_check $(RENAME_CHECK) \
	  $(RENAME_NEGATIVE)/no_design/$(DESIGN)_func.sdc $(RENAME_NEGATIVE)/no_design/$(CELL_NAME)_func.sdc
	@grep "^rename_check: $(CELL_NAME)_func.sdc text FAIL, unparsed input" $(RENAME_NEGATIVE)/no_design.log \
	  || { echo "negative: FAIL, the check passed constraints without the design's name"; exit 1; }

# Run every case, and fail after all have run
rename_check-negative:
	@failed=""; \
	for case in $(RENAME_CASES); do \
	  $(MAKE) --no-print-directory rename_check-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "negative: FAIL, rename_check passed$$failed"; exit 1; fi; \
	echo "negative: PASS, rename_check failed on all $(words $(RENAME_CASES)) bad inputs"

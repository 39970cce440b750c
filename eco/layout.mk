# Metal-only functional ECO

ECO_BUILD ?= build/eco
ECO_EDITED ?= $(ECO_BUILD)/edited.def
ECO_CHANGES ?= $(ECO_BUILD)/changes.txt
ECO_BASE ?= $(FINAL)/$(DESIGN)
ECO_TOP_LAYER ?= M3
TECH_LEF := $(firstword $(LEF_FILES))

.PHONY: eco_route eco_check eco_gds eco_test eco-negative eco_map eco_cones eco_layout eco_timing eco_checks eco_views publish_eco_views eco-negative-change eco_image

# The release's ECO: the STATUS parked flags on the base's spare cells
ECO_MAIN := build/eco
ECO_SYNTH ?= $(ECO_MAIN)/synth/$(DESIGN).v
ECO_DEF := $(ECO_MAIN)/patched.def

eco_map: $(ECO_MAIN)/edited.def
eco_cones: $(ECO_MAIN)/cones.txt
eco_layout: $(ECO_MAIN)/patched.gds eco_cones
	@$(MAKE) --no-print-directory eco_check

# Map the change onto the spare cells of the routed base: the edited DEF, the change
# list for the router and the registers that it patches
$(ECO_MAIN)/edited.def: $(FINAL)/$(DESIGN).odb eco/map.tcl
	@echo "eco_map: $(LAYOUT_TOOL), eco/map.tcl"
	@mkdir -p $(@D)
	@RESULTS=$(@D) INPUT_DB=$(FINAL)/$(DESIGN).odb ECO_EDITED=$@.new ECO_CHANGES=$(ECO_MAIN)/changes.txt.new \
	  $(LAYOUT_RUN) eco/map.tcl 2>&1 | tee $(@D)/map.log | grep -E '^eco: ' || { tail -20 $(@D)/map.log; exit 1; }
	@mv $(ECO_MAIN)/changes.txt.new $(ECO_MAIN)/changes.txt
	@mv $@.new $@

$(ECO_MAIN)/changes.txt $(ECO_MAIN)/patched_registers.txt: $(ECO_MAIN)/edited.def ;

# Compare the registers' cones of the base's and the changed RTL's netlists
$(ECO_MAIN)/cones.txt: $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO_SYNTH) $(ECO_MAIN)/patched_registers.txt eco/cones.py
	@python3 eco/cones.py $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO_SYNTH) $(ECO_MAIN)/patched_registers.txt $@.new
	@mv $@.new $@

# Time the new paths at SS and FF on the checks' extraction of the patched layout, and
# run the project's checks on it. The ECO layout is the one that is handed off, so its
# lane, clock and hold tables are the ones in doc/; make signoff writes the base's into
# build/checks, and each table is compared with the base's.
BASE_TABLES = CHECK_LANE_TABLE=$(CHECKS_BUILD)/lane_table.rst CHECK_CLOCK_TABLE=$(CHECKS_BUILD)/integration_clocks.rst \
  CHECK_HOLD_TABLE=$(CHECKS_BUILD)/integration_hold.rst
ECO_CHECK_VARS = CHECK_DEF=$(ECO_DEF) CHECKS_BUILD=$(ECO_MAIN)/checks CHECK_LEF=$(ECO_VIEWS)/$(DESIGN).lef \
  CHECK_MODELS='CHECK_MODEL_SS=$(ECO_VIEWS)/$(DESIGN)_slow.lib CHECK_MODEL_FF=$(ECO_VIEWS)/$(DESIGN)_fast.lib'

eco_checks: $(ECO_DEF) eco_views
	@mkdir -p $(ECO_MAIN)/checks
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) checks || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) eco_timing || status=1; \
	for table in lane_table integration_clocks integration_hold; do \
	  if [ ! -f $(CHECKS_BUILD)/$$table.rst ]; then echo "eco_checks: no base table $(CHECKS_BUILD)/$$table.rst to compare"; \
	  else echo "eco_checks: doc/$$table.rst differs from the base's in $$(diff doc/$$table.rst $(CHECKS_BUILD)/$$table.rst | grep -c '^<') lines"; fi; \
	done; \
	exit $$status

eco_timing: $(CHECK_SPEF)
	@CHECK_CORNER=SS CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=constraints/func.sdc \
	  CHECK_LIBS='$(strip $(call check_libs,SS))' ECO_TIMING_REPORT=$(CHECKS_BUILD)/eco_timing_SS.txt \
	  $(CHECK_RUN) eco/timing.tcl 2>&1 | tee $(CHECKS_BUILD)/eco_timing_SS.log | grep -E '^eco_timing: ' \
	  && grep -q '^eco_timing: SS PASS' $(CHECKS_BUILD)/eco_timing_SS.log
	@CHECK_CORNER=FF CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=constraints/func.sdc \
	  CHECK_LIBS='$(strip $(call check_libs,FF))' ECO_TIMING_REPORT=$(CHECKS_BUILD)/eco_timing_FF.txt \
	  $(CHECK_RUN) eco/timing.tcl 2>&1 | tee $(CHECKS_BUILD)/eco_timing_FF.log | grep -E '^eco_timing: ' \
	  && grep -q '^eco_timing: FF PASS' $(CHECKS_BUILD)/eco_timing_FF.log

eco_route: $(ECO_BUILD)/patched.def

# Route the changed nets in a scratch session that holds every other wire. The stamp
# holds the top layer, so that the route is laid again when the setting changes.
$(ECO_BUILD)/route_settings.md5: FORCE
	$(call stamp,/dev/null,$(ECO_TOP_LAYER))

$(ECO_BUILD)/scratch.def: $(ECO_EDITED) $(ECO_CHANGES) eco/route.tcl eco/shapes.tcl $(ECO_BUILD)/route_settings.md5
	@echo "eco_route: $(LAYOUT_TOOL), eco/route.tcl, up to $(ECO_TOP_LAYER)"
	@start=$$(date +%s); avoid=""; \
	for attempt in 1 2 3 4; do \
	  if RESULTS=$(@D) ECO_DEF=$(ECO_EDITED) ECO_CHANGES=$(ECO_CHANGES) ECO_SCRATCH=$@.new ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	    ECO_AVOID_PINS="$$avoid" $(LAYOUT_RUN) eco/route.tcl 2>&1 | tee $(@D)/scratch.log | grep -E '^scratch: '; then \
	    break; fi; \
	  pin=$$(grep -o 'No access point for [^ ]*' $(@D)/scratch.log | head -1 | cut -d' ' -f5); \
	  if [ -z "$$pin" ] || ! grep -q "^scratch: eco_branch_[0-9]* for .* from $$pin to" $(@D)/scratch.log; then \
	    tail -20 $(@D)/scratch.log; exit 1; fi; \
	  echo "eco_route: the branch start $$pin is shut in by the held wiring, so the session runs again without it"; \
	  avoid="$$avoid $$pin"; \
	done; \
	test -s $@.new || { echo "eco_route: no routed scratch DEF after four sessions"; exit 1; }; \
	mv $@.new $@; \
	echo "eco_route: scratch session done in $$(( $$(date +%s) - start )) s"

# Splice the new wiring into the edited DEF
$(ECO_BUILD)/patched.def: $(ECO_BUILD)/scratch.def eco/splice.py
	@python3 eco/splice.py $(ECO_EDITED) $< $(ECO_CHANGES) $@.new --lef $(TECH_LEF)
	@mv $@.new $@

# Check the rules and opens around the changed nets, then the held wiring against the base
eco_check: $(ECO_BUILD)/patched.def
	@echo "eco_check: $(LAYOUT_TOOL), eco/check.tcl"
	@RESULTS=$(ECO_BUILD) ECO_PATCHED=$< ECO_CHANGES=$(ECO_CHANGES) \
	  $(LAYOUT_RUN) eco/check.tcl 2>&1 | tee $(ECO_BUILD)/check.log | grep -E '^check: ' \
	  || { tail -20 $(ECO_BUILD)/check.log; exit 1; }
	@python3 eco/held_wiring.py $(ECO_BASE).def $< $(ECO_CHANGES)

# GDS of the patched layout, merged as in the flow, with its signal vias counted
# against the base layout's GDS
eco_gds: $(ECO_BUILD)/patched.gds

$(ECO_BUILD)/patched.gds: $(ECO_BUILD)/patched.def flow/gds.py eco/gds_vias.py
	@echo "gds: klayout, flow/gds.py, $<"
	@GDS_DEF=$< GDS_FILE=$@.new GDS_TECH=$(GDS_TECH) GDS_CELLS='$(GDS_CELLS)' GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(ECO_BUILD)/gds.log | grep -E '^gds: ' \
	  || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@$(PYTHON_EXE) eco/gds_vias.py $(ECO_BASE).def $(ECO_BASE).gds $< $@.new --lef $(TECH_LEF)
	@mv $@.new $@

# Test of the method on a routed layout (ECO_BASE, its .odb, .def and .gds): a small
# edit of its own that adds gates in place of decaps, then routed, spliced and checked
ECO_TEST := build/eco_test

eco_test:
	@mkdir -p $(ECO_TEST)
	@echo "eco_test: $(LAYOUT_TOOL), tests/cases/eco_route/test_edit.tcl on $(ECO_BASE).odb"
	@EDIT_BASE=$(ECO_BASE).odb EDIT_DEF=$(ECO_TEST)/edited.def EDIT_CHANGES=$(ECO_TEST)/changes.txt \
	  $(LAYOUT_RUN) tests/cases/eco_route/test_edit.tcl 2>&1 | tee $(ECO_TEST)/edit.log | grep -E '^edit: ' \
	  || { tail -20 $(ECO_TEST)/edit.log; exit 1; }
	@$(MAKE) --no-print-directory ECO_BUILD=$(ECO_TEST) eco_check eco_gds

# Negative tests: each step must fail on a bad input
ECO_NEGATIVE := $(CHECKS_BUILD)/negative/eco

eco-negative: $(ECO_TEST)/patched.def
	@mkdir -p $(ECO_NEGATIVE)
	@python3 tests/cases/eco_route/spoil.py $(ECO_TEST)/edited.def $(ECO_TEST)/changes.txt $(ECO_NEGATIVE)/blocked.def blocked
	@$(EXPECT_FAILURE) $(ECO_NEGATIVE)/scratch_blocked.log scratch env RESULTS=$(ECO_NEGATIVE) \
	  ECO_DEF=$(ECO_NEGATIVE)/blocked.def ECO_CHANGES=$(ECO_TEST)/changes.txt ECO_SCRATCH=$(ECO_NEGATIVE)/scratch.def \
	  $(LAYOUT_RUN) eco/route.tcl
	@$(EXPECT_FAILURE) $(ECO_NEGATIVE)/splice_unrouted.log splice python3 eco/splice.py $(ECO_TEST)/edited.def \
	  $(ECO_TEST)/edited.def $(ECO_TEST)/changes.txt $(ECO_NEGATIVE)/patched.def --lef $(TECH_LEF)
	@python3 tests/cases/eco_route/spoil.py $(ECO_TEST)/patched.def $(ECO_TEST)/changes.txt $(ECO_NEGATIVE)/open.def open
	@$(EXPECT_FAILURE) $(ECO_NEGATIVE)/check_open.log check env RESULTS=$(ECO_NEGATIVE) ECO_PATCHED=$(ECO_NEGATIVE)/open.def \
	  ECO_CHANGES=$(ECO_TEST)/changes.txt $(LAYOUT_RUN) eco/check.tcl
	@python3 tests/cases/eco_route/spoil.py $(ECO_TEST)/patched.def $(ECO_TEST)/changes.txt $(ECO_NEGATIVE)/moved.def moved
	@$(EXPECT_FAILURE) $(ECO_NEGATIVE)/held_moved.log held python3 eco/held_wiring.py $(ECO_BASE).def \
	  $(ECO_NEGATIVE)/moved.def $(ECO_TEST)/changes.txt
	@$(EXPECT_FAILURE) $(ECO_NEGATIVE)/gds_vias_unpatched.log gds_vias $(PYTHON_EXE) eco/gds_vias.py $(ECO_BASE).def \
	  $(ECO_BASE).gds $(ECO_TEST)/patched.def $(ECO_BASE).gds --lef $(TECH_LEF)
	@echo "negative: PASS, every ECO step failed on its bad input"

# Views of the ECO layout, written as the base's are. The LEF is compared line by line
# with the base's, and the timing models, which do differ, go to views/eco with
# make publish_eco_views
ECO_VIEWS := $(ECO_MAIN)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,$(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib)

eco_views: $(ECO_VIEW_FILES) eco/compare_models.py
	@if diff <(sort $(ECO_VIEWS)/slow/$(DESIGN).lef) <(sort $(FINAL)/$(DESIGN).lef) > /dev/null; then \
	  echo "eco_views: the ECO layout's LEF holds the base's lines, in another order"; \
	else echo "eco_views: FAIL, the ECO layout's LEF differs from the base's"; exit 1; fi
	@for view in slow fast; do \
	  python3 eco/compare_models.py $(ECO_VIEWS)/$$view/$(DESIGN)_$$view.lib $(FINAL)/$(DESIGN)_$$view.lib || exit 1; \
	done

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_VIEWS)/slow/$(DESIGN)_slow.lib
	$(call view_copy,$(ECO_VIEWS)/slow/$(DESIGN).lef,#,flow/abstract.tcl on the ECO layout,)
	@sed -i '1s/make handoff/make eco_views/; 1s/make publish_views/make publish_eco_views/' $@

$(ECO_VIEWS)/$(DESIGN)_slow.lib: $(ECO_VIEWS)/slow/$(DESIGN)_slow.lib
	$(call view_copy,$<,/*,flow/views.tcl at SS on the ECO layout,. */)
	@sed -i '1s/make handoff/make eco_views/; 1s/make publish_views/make publish_eco_views/' $@

$(ECO_VIEWS)/$(DESIGN)_fast.lib: $(ECO_VIEWS)/fast/$(DESIGN)_fast.lib
	$(call view_copy,$<,/*,flow/views.tcl at FF on the ECO layout,. */)
	@sed -i '1s/make handoff/make eco_views/; 1s/make publish_views/make publish_eco_views/' $@

publish_eco_views: $(ECO_VIEW_FILES) eco/compare_models.py
	@mkdir -p views/eco
	@cp $(ECO_VIEWS)/$(DESIGN)_slow.lib $(ECO_VIEWS)/$(DESIGN)_fast.lib views/eco/
	@echo "views: copied the ECO layout's timing models into views/eco/"

$(ECO_MAIN)/$(DESIGN).odb: $(ECO_DEF) eco/database.tcl flow/settings.tcl
	@ECO_DEF=$(ECO_DEF) ECO_DB=$@.new ECO_NETLIST=$(ECO_MAIN)/$(DESIGN).v $(LAYOUT_RUN) eco/database.tcl \
	  > $(ECO_MAIN)/database.log 2>&1 || { tail -20 $(ECO_MAIN)/database.log; exit 1; }
	@mv $@.new $@

define eco_view
	@echo "eco_views: $(LAYOUT_TOOL), flow/views.tcl, $(1)"
	@mkdir -p $(ECO_MAIN)/views/$(1)
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(ECO_MAIN)/checks/parasitics/build_eco_patched.spef
	@RESULTS=$(ECO_MAIN)/views/$(1) VIEW_NAME=$(1) VIEW_MODEL=1 SDC_FILE=$(FINAL)/$(DESIGN)_func.sdc MODEL_SETTINGS=$(LAYOUT_MODEL_SETTINGS) \
	  VIEW_SPEF=$(ECO_MAIN)/checks/parasitics/build_eco_patched.spef LIB_FILES='$(2)' INPUT_DB=$(ECO_MAIN)/$(DESIGN).odb \
	  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(LAYOUT_RUN) flow/views.tcl > $(ECO_MAIN)/views/$(1)/views.log 2>&1 \
	  || { tail -20 $(ECO_MAIN)/views/$(1)/views.log; exit 1; }
endef

$(ECO_MAIN)/views/slow/$(DESIGN)_slow.lib: $(ECO_MAIN)/$(DESIGN).odb flow/views.tcl flow/abstract.tcl $(LAYOUT_MODEL_SETTINGS)
	$(call eco_view,slow,$(SLOW_LIBS))

$(ECO_MAIN)/views/fast/$(DESIGN)_fast.lib: $(ECO_MAIN)/$(DESIGN).odb flow/views.tcl $(LAYOUT_MODEL_SETTINGS)
	$(call eco_view,fast,$(FAST_LIBS))

# The change's own checks on bad inputs: a patched register list that names a register
# whose cone did not change, and the path timing on the base layout, which has no new path
eco-negative-change: $(ECO_SYNTH)
	@mkdir -p $(ECO_NEGATIVE)
	@$(EXPECT_FAILURE) $(ECO_NEGATIVE)/cones.log cones python3 eco/cones.py $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO_SYNTH) \
	  tests/cases/eco/cones_unchanged_register.txt $(ECO_NEGATIVE)/cones.txt
	@$(EXPECT_FAILURE) $(ECO_NEGATIVE)/eco_timing.log eco_timing $(MAKE) --no-print-directory \
	  CHECK_DEF=$(FINAL)/$(DESIGN).def CHECKS_BUILD=$(ECO_NEGATIVE) eco_timing
	@echo "negative: PASS, the cone comparison and the path timing failed on their bad inputs"

# Picture of the changed nets' wiring alone, over the area of the change, and its small
# copy for the documents, committed with this rule
eco_image: $(ECO_MAIN)/$(DESIGN)_eco_nets.png
	convert $< -resize 500x -colors 64 doc/images/txbuf_eco_nets.png

$(ECO_MAIN)/$(DESIGN)_eco_nets.png: $(ECO_DEF) $(ECO_MAIN)/changes.txt eco/changed_nets.py flow/image.tcl
	@python3 eco/changed_nets.py $(ECO_DEF) $(ECO_MAIN)/changes.txt $(ECO_MAIN)/changed_nets.def
	@echo "image: openroad, flow/image.tcl, the ECO's nets"
	@IMAGE_DEF=$(ECO_MAIN)/changed_nets.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.05 IMAGE_AREA="108 135 170 220" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(ECO_MAIN)/image.log 2>&1 \
	  || { tail -20 $(ECO_MAIN)/image.log; exit 1; }
	@test -s $@

# Metal-only functional ECO

ECO_BUILD ?= build/eco
ECO_EDITED ?= $(ECO_BUILD)/edited.def
ECO_CHANGES ?= $(ECO_BUILD)/changes.txt
ECO_BASE ?= $(FINAL)/$(DESIGN)
ECO_TOP_LAYER ?= M3
TECH_LEF := $(firstword $(LEF_FILES))

.PHONY: eco_route eco_check eco_gds eco_test eco-negative eco_timing eco-negative-change

# Release 1.2's change (the STATUS parked flags on the base's spare cells) is part of the RTL
# since release 1.3. Its mapping (eco/map.tcl) and path timing (eco/timing.tcl) stay as the
# pattern for the next metal change; the rules that applied it are in release 1.2's commit.
ECO_SYNTH ?= $(FLOW_BUILD)/synth/$(DESIGN).v

# Time a change's new paths at SS and FF on the checks' extraction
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

# The change's own checks on bad inputs: a patched register list that names a register
# whose cone did not change (the netlist against itself), and the path timing on the base
# layout, which has no new path
eco-negative-change: $(ECO_SYNTH)
	@mkdir -p $(ECO_NEGATIVE)
	@$(EXPECT_FAILURE) $(ECO_NEGATIVE)/cones.log cones python3 eco/cones.py $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO_SYNTH) \
	  tests/cases/eco/cones_unchanged_register.txt $(ECO_NEGATIVE)/cones.txt
	@$(EXPECT_FAILURE) $(ECO_NEGATIVE)/eco_timing.log eco_timing $(MAKE) --no-print-directory \
	  CHECK_DEF=$(FINAL)/$(DESIGN).def CHECKS_BUILD=$(ECO_NEGATIVE) eco_timing
	@echo "negative: PASS, the cone comparison and the path timing failed on their bad inputs"

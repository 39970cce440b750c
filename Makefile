# txbuf build

include tools/tools.mk
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: frozen_pins all flow synth floorplan place spare_map spare_image detail_place cts global_route detail_route eco lane_trim final gds views view_files \
  publish_views pin_table route_image handoff image doc_images floorplan_check clean_flow placed_classes release_def release_def-negative
.DELETE_ON_ERROR:

all: flow

# Layout flow

# Each stage depends on a stamp that holds the sums of its inputs and settings.
# The stamp is rewritten only when a sum changes, so a stage reruns only when
# the content of what it reads changes, whatever the file dates say.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@D) changed"; fi
endef

export LEVEL DESIGN THREADS PLATFORM_DIR SDC_FILE SDC_DIRS LEF_FILES SLOW_LIBS FAST_LIBS RTL_FILES
LIB_FILES = $(SLOW_LIBS)
export LIB_FILES

LAYOUT_SCRIPTS := flow/load.tcl flow/settings.tcl flow/constraints.tcl flow/place_checks.tcl flow/port_buffers.tcl flow/recover.tcl
CLOCK_SCRIPTS := flow/clock_nets.tcl flow/lane_leaves.tcl flow/clock_balance.tcl flow/lane_scan.tcl flow/lane_clocks.tcl \
  flow/clock_report.tcl
LAYOUT_READS := $(LEF_FILES) $(SLOW_LIBS) $(SDC_SOURCES) $(LAYOUT_SDC_FILE) $(LAYOUT_SCRIPTS) $(LEVEL_SETTINGS) flow/config.mk tools/tools.mk

flow: detail_place image

all: handoff

# Synthesis
synth: $(FLOW_BUILD)/synth/$(DESIGN).v

$(FLOW_BUILD)/synth/inputs.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SLOW_LIBS) $(LEF_FILES) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk flow/config.mk $(LEVEL_SETTINGS),$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_GATE_BITS) $(TOOL_VERSIONS))

$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_BUILD)/synth/inputs.md5
	@echo "synth: $(SYNTH_TOOL), $(words $(RTL_FILES)) sources"
	@start=$$(date +%s); \
	SYNTH_DIR=$(@D) SDC_FILE=$(SYNTH_SDC_FILE) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log | grep -E '^synth: ' || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "synth: done in $$(( $$(date +%s) - start )) s"

# Floorplan, pins, power grid and scan flops
floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN).odb

$(FLOW_BUILD)/floorplan/inputs.md5: $(FLOW_BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$(FLOW_BUILD)/synth/$(DESIGN).v $(LAYOUT_READS) flow/floorplan.tcl $(wildcard flow/floorplan_*.tcl) flow/noc_tracks.tcl flow/pins.tcl $(wildcard flow/pins_*.tcl) flow/pdn.tcl flow/scan_swap.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/floorplan/$(DESIGN).odb: $(FLOW_BUILD)/floorplan/inputs.md5
	$(call layout_stage,floorplan,NETLIST=$(FLOW_BUILD)/synth/$(DESIGN).v)

# Global placement and scan stitching
place: $(FLOW_BUILD)/place/$(DESIGN).odb

$(FLOW_BUILD)/place/inputs.md5: $(FLOW_BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/floorplan/$(DESIGN).odb $(LAYOUT_READS) flow/place.tcl flow/netlist_trace.tcl flow/spares.tcl flow/scan_stitch.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/place/$(DESIGN).odb: $(FLOW_BUILD)/place/inputs.md5
	$(call layout_stage,place,INPUT_DB=$(FLOW_BUILD)/floorplan/$(DESIGN).odb)

# Repair and detailed placement
detail_place: $(FLOW_BUILD)/detail_place/$(DESIGN).odb

$(FLOW_BUILD)/detail_place/inputs.md5: $(FLOW_BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/place/$(DESIGN).odb $(LAYOUT_READS) flow/detail_place.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/detail_place/$(DESIGN).odb: $(FLOW_BUILD)/detail_place/inputs.md5
	$(call layout_stage,detail_place,INPUT_DB=$(FLOW_BUILD)/place/$(DESIGN).odb)

# Clock trees, lane clock forwarding and repair
cts: $(FLOW_BUILD)/cts/$(DESIGN).odb

$(FLOW_BUILD)/cts/inputs.md5: $(FLOW_BUILD)/detail_place/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/detail_place/$(DESIGN).odb $(LAYOUT_READS) $(CLOCK_SCRIPTS) flow/cts.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/cts/$(DESIGN).odb: $(FLOW_BUILD)/cts/inputs.md5
	$(call layout_stage,cts,INPUT_DB=$(FLOW_BUILD)/detail_place/$(DESIGN).odb)

# Global routing and repair on the routes
global_route: $(FLOW_BUILD)/global_route/$(DESIGN).odb

$(FLOW_BUILD)/global_route/inputs.md5: $(FLOW_BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/cts/$(DESIGN).odb $(LAYOUT_READS) $(FAST_LIBS) $(CLOCK_SCRIPTS) flow/global_route.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/global_route/$(DESIGN).odb: $(FLOW_BUILD)/global_route/inputs.md5
	$(call layout_stage,global_route,INPUT_DB=$(FLOW_BUILD)/cts/$(DESIGN).odb FAST_LIB_FILES='$(FAST_LIBS)')

# Detailed routing and fill
detail_route: $(FLOW_BUILD)/detail_route/$(DESIGN).odb

$(FLOW_BUILD)/detail_route/inputs.md5: $(FLOW_BUILD)/global_route/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/global_route/$(DESIGN).odb $(FLOW_BUILD)/global_route/$(DESIGN).guide $(LAYOUT_READS) flow/route_retry.tcl flow/detail_route.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/detail_route/$(DESIGN).odb: $(FLOW_BUILD)/detail_route/inputs.md5
	$(call layout_stage,detail_route,INPUT_DB=$(FLOW_BUILD)/global_route/$(DESIGN).odb INPUT_GUIDES=$(FLOW_BUILD)/global_route/$(DESIGN).guide)

# Repair on the extracted routes, with incremental routing
eco: $(FLOW_BUILD)/eco/$(DESIGN).odb

$(FLOW_BUILD)/eco/inputs.md5: $(FLOW_BUILD)/detail_route/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/detail_route/$(DESIGN).odb $(LAYOUT_READS) $(FAST_LIBS) flow/clock_nets.tcl flow/route_retry.tcl flow/eco.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/eco/$(DESIGN).odb: $(FLOW_BUILD)/eco/inputs.md5
	$(call layout_stage,eco,INPUT_DB=$(FLOW_BUILD)/detail_route/$(DESIGN).odb INPUT_SPEF=$(FLOW_BUILD)/detail_route/$(DESIGN).spef \
	  FAST_LIB_FILES='$(FAST_LIBS)')

# Lane clock trim on the extracted routes
lane_trim: $(FLOW_BUILD)/lane_trim/$(DESIGN).odb

$(FLOW_BUILD)/lane_trim/inputs.md5: $(FLOW_BUILD)/eco/$(DESIGN).odb $(FLOW_BUILD)/eco/$(DESIGN)_check.spef FORCE
	$(call stamp,$(FLOW_BUILD)/eco/$(DESIGN).odb $(FLOW_BUILD)/eco/$(DESIGN)_check.spef $(LAYOUT_READS) flow/clock_nets.tcl flow/lane_trim.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/lane_trim/$(DESIGN).odb: $(FLOW_BUILD)/lane_trim/inputs.md5
	$(call layout_stage,lane_trim,INPUT_DB=$(FLOW_BUILD)/eco/$(DESIGN).odb INPUT_SPEF=$(FLOW_BUILD)/eco/$(DESIGN)_check.spef)

# Trim the lanes on the extraction of the checks, whose lane figures follow sign-off's.
# On the layout tool's own, a lane that it read balanced was 5.6 ps off centre in sign-off.
$(FLOW_BUILD)/eco/$(DESIGN)_check.spef: $(FLOW_BUILD)/eco/$(DESIGN).odb checks/extract.tcl
	@echo "extract: $(FLOW_BUILD)/eco/$(DESIGN).def"
	@CHECK_DEF=$(FLOW_BUILD)/eco/$(DESIGN).def CHECK_SPEF=$@.new $(CHECK_RUN) -threads $(THREADS) checks/extract.tcl \
	  > $(@D)/extract.log 2>&1 || { grep '^extract: ' $(@D)/extract.log; tail -5 $(@D)/extract.log; exit 1; }
	@sed -i '1,10s/^\*DATE .*/*DATE ""/' $@.new
	@mv $@.new $@

# Final database, netlist, parasitics and functional constraints
FINAL := $(FLOW_BUILD)/final
final: $(FINAL)/$(DESIGN).odb

$(FINAL)/inputs.md5: $(FLOW_BUILD)/lane_trim/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/lane_trim/$(DESIGN).odb $(LAYOUT_READS) flow/clock_nets.tcl flow/clock_report.tcl flow/final.tcl flow/via_ends.tcl flow/timing_report.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FINAL)/$(DESIGN).odb: $(FINAL)/inputs.md5
	$(call layout_stage,final,INPUT_DB=$(FLOW_BUILD)/lane_trim/$(DESIGN).odb SDC_FILE=$(SDC_FILE))

# The final stage writes the DEF that the checks extract
$(FINAL)/$(DESIGN).def: $(FINAL)/$(DESIGN).odb ;

# GDS, merged from the routed DEF and the cells' layouts
gds: $(FINAL)/$(DESIGN).gds

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb flow/gds.py
	@echo "gds: klayout, flow/gds.py"
	@GDS_DEF=$(FINAL)/$(DESIGN).def GDS_FILE=$@ GDS_TECH=$(GDS_TECH) GDS_CELLS='$(GDS_CELLS)' \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(FINAL)/gds.log | grep -E '^gds: ' \
	  || { tail -20 $(FINAL)/gds.log; exit 1; }
	@test -s $@

# Timing views at each corner and the abstract, from the final constraints, and the
# functional check at the fast corner, from the constraints as written. They read the
# parasitics that the project's checks extract from the routed DEF, as the sign-off
# command does, because the layout tool's own extraction moved port slacks by up to
# 10 ps against them.
views: $(FINAL)/$(DESIGN)_slow.lib $(FINAL)/$(DESIGN)_fast.lib $(FINAL)/fast_check/timing.txt $(FINAL)/$(DESIGN)_shift.sdc \
  $(FINAL)/$(DESIGN)_func_1000.sdc

.SECONDEXPANSION:
$(FINAL)/$(DESIGN)_slow.lib: $(FINAL)/$(DESIGN).odb flow/views.tcl flow/clock_report.tcl flow/timing_report.tcl flow/abstract.tcl \
  $(LAYOUT_MODEL_SETTINGS) $$(CHECK_SPEF)
	$(call view_session,slow,$(SLOW_LIBS),1,$(FINAL)/$(DESIGN)_func.sdc)
	@mv $(FINAL)/slow/$(DESIGN)_slow.lib $(FINAL)/slow/$(DESIGN).lef $(FINAL)/

$(FINAL)/$(DESIGN)_fast.lib: $(FINAL)/$(DESIGN).odb flow/views.tcl flow/clock_report.tcl flow/timing_report.tcl \
  $(LAYOUT_MODEL_SETTINGS) $$(CHECK_SPEF)
	$(call view_session,fast,$(FAST_LIBS),1,$(FINAL)/$(DESIGN)_func.sdc)
	@mv $(FINAL)/fast/$(DESIGN)_fast.lib $(FINAL)/

$(FINAL)/fast_check/timing.txt: $(FINAL)/$(DESIGN).odb flow/views.tcl flow/clock_report.tcl flow/timing_report.tcl $(SDC_SOURCES) $$(CHECK_SPEF)
	$(call view_session,fast_check,$(FAST_LIBS),0,$(SDC_FILE))

define view_session
	@echo "views: $(LAYOUT_TOOL), flow/views.tcl, $(1)"
	@mkdir -p $(FINAL)/$(1)
	@RESULTS=$(FINAL)/$(1) VIEW_NAME=$(1) VIEW_MODEL=$(3) SDC_FILE=$(4) VIEW_SPEF=$(CHECK_SPEF) MODEL_SETTINGS=$(LAYOUT_MODEL_SETTINGS) \
	  LIB_FILES='$(2)' INPUT_DB=$(FINAL)/$(DESIGN).odb DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(FINAL)/$(1)/views.log | grep -E '^[a-z]+: |^(worst|tns) ' \
	  || { tail -20 $(FINAL)/$(1)/views.log; exit 1; }
endef

# Constraints of the shift mode and the 1,000 MHz grade, as the timer holds them on the routed tree
MODE_SDC_shift := constraints/shift.sdc
MODE_SDC_func_1000 := constraints/func_1000.sdc

$(FINAL)/$(DESIGN)_shift.sdc $(FINAL)/$(DESIGN)_func_1000.sdc: $(FINAL)/$(DESIGN)_%.sdc: $(FINAL)/$(DESIGN).odb flow/mode.tcl \
  $(SDC_SOURCES) $$(CHECK_SPEF)
	@echo "$*: $(LAYOUT_TOOL), flow/mode.tcl"
	@mkdir -p $(FINAL)/$*
	@RESULTS=$(FINAL)/$* MODE_NAME=$* SDC_FILE=$(MODE_SDC_$*) INPUT_SPEF=$(CHECK_SPEF) \
	  INPUT_DB=$(FINAL)/$(DESIGN).odb DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  $(LAYOUT_RUN) flow/mode.tcl 2>&1 | tee $(FINAL)/$*/mode.log | grep -E '^[a-z_0-9]+: |^(worst|tns) ' \
	  || { tail -20 $(FINAL)/$*/mode.log; exit 1; }
	@mv $(FINAL)/$*/$(DESIGN)_$*.sdc $@

# Cell name of the level's hand-off views, where they are published and its pin table.
# The chip holds both layouts, so they must not share a name, and each level's views
# name the cell after the level. These stay out of flow/config.mk, whose sum is in every
# stage stamp.
CELL_NAME := $(LEVEL)
ifeq ($(LEVEL),$(DESIGN))
LEVEL_VIEWS := views
PIN_TABLE := doc/integration_pins.rst
else
LEVEL_VIEWS := views/$(LEVEL)
PIN_TABLE := doc/integration_pins_$(LEVEL).rst
endif

# Hand-off views as they are committed in views/. The tool's stamp line gives way to a
# line that names the rule, and nothing in them carries a date, so that views rebuilt
# from the same layout are equal byte for byte.
VIEW_BUILD := $(LEVEL_BUILD)/views
VIEW_FILES := $(CELL_NAME).lef $(CELL_NAME)_slow.lib $(CELL_NAME)_fast.lib $(CELL_NAME)_func.sdc $(CELL_NAME)_func_1000.sdc \
  $(CELL_NAME)_shift.sdc
view_files: $(addprefix $(VIEW_BUILD)/,$(VIEW_FILES)) $(VIEW_BUILD)/manifest.txt

# A level whose cell is not named after the design gets its views under the design's
# name in its flow folder first, and the renaming step writes the hand-off views from
# them, with the GDS and the netlist
ifeq ($(CELL_NAME),$(DESIGN))
DESIGN_VIEWS := $(VIEW_BUILD)
HANDOFF_LAYOUT := $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).v
else
DESIGN_VIEWS := $(FLOW_BUILD)/views
HANDOFF_LAYOUT := $(VIEW_BUILD)/$(CELL_NAME).gds $(VIEW_BUILD)/$(CELL_NAME).v
endif

define view_copy
	@mkdir -p $(@D)
	@{ echo '$(2) Generated by make handoff from the routed layout ($(3)), copied here by make publish_views$(4)'; \
	  sed '1{/generated-by:/d}' $(1); } > $@.new
	@if grep -n -m 3 -E '(19|20)[0-9][0-9]-[01][0-9]-[0-3][0-9]|[0-2][0-9]:[0-5][0-9]:[0-5][0-9]' $@.new; then \
	  echo "views: $@ holds a date or time"; rm -f $@.new; exit 1; fi
	@mv $@.new $@
	@echo "views: wrote $@"
endef

$(DESIGN_VIEWS)/$(DESIGN).lef: $(FINAL)/$(DESIGN)_slow.lib
	$(call view_copy,$(FINAL)/$(DESIGN).lef,#,flow/abstract.tcl,)

$(DESIGN_VIEWS)/$(DESIGN)_slow.lib: $(FINAL)/$(DESIGN)_slow.lib
	$(call view_copy,$<,/*,flow/views.tcl at SS,. */)

$(DESIGN_VIEWS)/$(DESIGN)_fast.lib: $(FINAL)/$(DESIGN)_fast.lib
	$(call view_copy,$<,/*,flow/views.tcl at FF,. */)

$(DESIGN_VIEWS)/$(DESIGN)_func.sdc: $(FINAL)/$(DESIGN).odb
	$(call view_copy,$(FINAL)/$(DESIGN)_func.sdc,#,flow/final.tcl from constraints/func.sdc,)

$(DESIGN_VIEWS)/$(DESIGN)_shift.sdc: $(FINAL)/$(DESIGN)_shift.sdc
	$(call view_copy,$<,#,flow/mode.tcl from constraints/shift.sdc,)

$(DESIGN_VIEWS)/$(DESIGN)_func_1000.sdc: $(FINAL)/$(DESIGN)_func_1000.sdc
	$(call view_copy,$<,#,flow/mode.tcl from constraints/func_1000.sdc,)

# Rename the cell in each view, the GDS and the netlist, from the design's name to the level's
ifneq ($(CELL_NAME),$(DESIGN))
$(addprefix $(VIEW_BUILD)/,$(VIEW_FILES)): $(VIEW_BUILD)/$(CELL_NAME)%: $(DESIGN_VIEWS)/$(DESIGN)% flow/rename_views.py
	@mkdir -p $(@D)
	@python3 flow/rename_views.py $< $@ $(DESIGN) $(CELL_NAME)

$(VIEW_BUILD)/$(CELL_NAME).v: $(FINAL)/$(DESIGN).v flow/rename_views.py
	@mkdir -p $(@D)
	@python3 flow/rename_views.py $< $@ $(DESIGN) $(CELL_NAME)

$(VIEW_BUILD)/$(CELL_NAME).gds: $(FINAL)/$(DESIGN).gds flow/rename_views.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/rename_views.py $< $@ $(DESIGN) $(CELL_NAME)
endif

# Size and sum of every view, with the commit that they were built from
$(VIEW_BUILD)/manifest.txt: $(addprefix $(VIEW_BUILD)/,$(VIEW_FILES)) $(HANDOFF_LAYOUT) $$(CHECK_SPEF) flow/manifest.py
	@python3 flow/manifest.py $@ $(filter-out flow/manifest.py,$^)

# Map of the spare cells: instance, cell, place and clock
SPARE_MAP := $(VIEW_BUILD)/$(CELL_NAME)_spares.csv
spare_map: $(SPARE_MAP)

$(SPARE_MAP): $(FINAL)/$(DESIGN).odb flow/spare_map.tcl flow/netlist_trace.tcl
	@mkdir -p $(@D)
	@echo "spares: $(LAYOUT_TOOL), flow/spare_map.tcl"
	@INPUT_DB=$(FINAL)/$(DESIGN).odb SPARE_MAP=$@.new $(LAYOUT_RUN) flow/spare_map.tcl 2>&1 | tee $(FINAL)/spare_map.log \
	  | grep -E '^spare: ' || { tail -20 $(FINAL)/spare_map.log; exit 1; }
	@mv $@.new $@

# Copy the rebuilt views into the level's folder of views/, and write the pin table of
# the integration notes, both to be committed. Renamed views are compared with their
# inputs first.
publish_views: view_files pin_table spare_map
ifneq ($(CELL_NAME),$(DESIGN))
	@$(MAKE) --no-print-directory rename_check
endif
	@mkdir -p $(LEVEL_VIEWS)
	@cp $(addprefix $(VIEW_BUILD)/,$(VIEW_FILES) manifest.txt) $(SPARE_MAP) $(LEVEL_VIEWS)/
	@echo "views: copied $(words $(VIEW_FILES)) views and the manifest into $(LEVEL_VIEWS)/"

# Release 1.3's pins, which the floorplan keeps, written from that release's floorplan stage
frozen_pins:
	flow/freeze_pins.sh 956e6ff flow/pins_release_1_3.tcl

pin_table: $(FINAL)/$(DESIGN).odb flow/pin_table.py flow/settings.tcl
	@python3 flow/pin_table.py $(FINAL)/$(DESIGN).def flow/settings.tcl $(FLOW_BUILD)/place/scan_chains.txt \
	  $(PIN_TABLE) $(LEVEL_VIEWS)/$(CELL_NAME).lef

# Picture of the routed layout
route_image: $(FINAL)/$(DESIGN).png

$(FINAL)/$(DESIGN).png: $(FINAL)/$(DESIGN).odb flow/image.tcl
	@echo "image: openroad, flow/image.tcl"
	@IMAGE_DEF=$(FINAL)/$(DESIGN).def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(FINAL)/image.log 2>&1 \
	  || { tail -20 $(FINAL)/image.log; exit 1; }
	@test -s $@

# Small copies of the pictures for the documents, committed with this rule
DOC_IMAGE_WIDTH_txbuf := 300
DOC_IMAGE_WIDTH_txbuf_north := 600

doc_images: $(FINAL)/$(DESIGN).png $(FLOW_BUILD)/$(DESIGN).png $(FLOW_BUILD)/$(DESIGN)_spares.png
	convert $(FINAL)/$(DESIGN).png -resize $(DOC_IMAGE_WIDTH_$(LEVEL))x -colors 64 doc/images/$(CELL_NAME)_layout.png
	convert $(FLOW_BUILD)/$(DESIGN).png -resize $(DOC_IMAGE_WIDTH_$(LEVEL))x -colors 64 doc/images/$(CELL_NAME)_placed.png
	convert $(FLOW_BUILD)/$(DESIGN)_spares.png -resize $$(( 2 * $(DOC_IMAGE_WIDTH_$(LEVEL)) ))x -colors 64 doc/images/$(CELL_NAME)_spares.png

# Everything that goes to the top-level owner
handoff: final gds views view_files route_image spare_map

define layout_stage
	@echo "$(1): $(LAYOUT_TOOL), flow/$(1).tcl"
	@start=$$(date +%s); \
	RESULTS=$(@D) SDC_FILE=$(LAYOUT_SDC_FILE) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(2) \
	  $(LAYOUT_RUN) flow/$(1).tcl 2>&1 | tee $(@D)/$(1).log | grep -E '^[a-z]+: |^(worst|tns) ' \
	  || { tail -20 $(@D)/$(1).log; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Picture of the placed layout, and a copy with the spare cell groups marked
image: $(FLOW_BUILD)/$(DESIGN).png
spare_image: $(FLOW_BUILD)/$(DESIGN)_spares.png

$(FLOW_BUILD)/$(DESIGN)_spares.png: $(FLOW_BUILD)/$(DESIGN).png $(SPARE_MAP) flow/mark_spares.py
	@python3 flow/mark_spares.py $< $(SPARE_MAP) $(FLOW_BUILD)/detail_place/$(DESIGN).def $@

$(FLOW_BUILD)/$(DESIGN).png: $(FLOW_BUILD)/detail_place/$(DESIGN).odb flow/image.tcl
	@echo "image: openroad, flow/image.tcl"
	@IMAGE_DEF=$(FLOW_BUILD)/detail_place/$(DESIGN).def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/image.log; exit 1; }
	@test -s $@

# Floorplan and scan targets of the placed design
floorplan_check: $(FLOW_BUILD)/detail_place/$(DESIGN).odb
	CHECK_DEF=$(FLOW_BUILD)/detail_place/$(DESIGN).def CHECK_SETTINGS=flow/settings.tcl \
	  openroad -exit -no_splash checks/floorplan_check.tcl 2>&1 | grep -v "^\[INFO"

# txbuf's routed DEF against release 1.4's, which building txbuf_north beside it did not change.
# It holds for the RTL of release 1.5 (commit a89037f) and is not part of make signoff.
RELEASE_DEF_SUM := tests/cases/release_def/txbuf_release_1_4.sha256

release_def:
	@checks/release_def.sh build/flow/final/$(DESIGN).def $(RELEASE_DEF_SUM)

release_def-negative: build/flow/final/$(DESIGN).def
	@mkdir -p build/checks/negative
	@sed -f tests/cases/release_def/moved_cell.sed $< > build/checks/negative/moved_cell.def
	@tests/expect_failure.sh build/checks/negative/release_def.log release_def \
	  checks/release_def.sh build/checks/negative/moved_cell.def $(RELEASE_DEF_SUM)

# Setup ends of a placed stage by unit and class, in one mode at SS, before the trees
PLACED_STAGE ?= detail_place
PLACED_MODE ?= func_1000
PLACED_TIMING = $(FLOW_BUILD)/$(PLACED_STAGE)/timing_$(PLACED_MODE)

placed_classes: $(FLOW_BUILD)/$(PLACED_STAGE)/$(DESIGN).odb flow/placed_timing.tcl
	@mkdir -p $(PLACED_TIMING)
	@RESULTS=$(PLACED_TIMING) INPUT_DB=$< SDC_FILE=constraints/$(PLACED_MODE).sdc TIMING_BOUND=0 \
	  TIMING_TSV=$(PLACED_TIMING)/sta.tsv TIMING_NETLIST=$(PLACED_TIMING)/$(DESIGN).v DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  $(LAYOUT_RUN) flow/placed_timing.tcl > $(PLACED_TIMING)/timing.log 2>&1 || { tail -5 $(PLACED_TIMING)/timing.log; exit 1; }
	@grep -E '^timing: |^worst' $(PLACED_TIMING)/timing.log
	@python3 checks/path_classes.py $(PLACED_TIMING)/sta.tsv $(PLACED_TIMING)/$(DESIGN).v --list

clean_flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/place $(FLOW_BUILD)/detail_place \
	  $(FLOW_BUILD)/cts $(FLOW_BUILD)/global_route $(FLOW_BUILD)/detail_route $(FLOW_BUILD)/eco $(FLOW_BUILD)/lane_trim $(FINAL)

FORCE:

# Equivalence, own checks and continuous integration
include tools/equiv.mk
include checks/checks.mk
include eco/layout.mk
include ci.mk

.PHONY: bench xprop xprop-negative model signoff signoff_report handoff_levels

# Testbench runs on the RTL
bench:
	tb/run_bench.sh

# Four-state reset check on the synthesized netlist, and on a copy whose axi_bvalid flop reset misses
xprop: $(FLOW_BUILD)/synth/$(DESIGN).v
	XPROP_NETLIST=$< checks/xprop_check.sh

xprop-negative: $(FLOW_BUILD)/synth/$(DESIGN).v
	@mkdir -p build/checks/negative
	@XPROP_NETLIST=$< XPROP_BUILD=build/checks/negative/xprop tests/expect_failure.sh build/checks/negative/xprop.log xprop_check \
	  checks/xprop_check.sh tests/cases/xprop/bvalid_own_output.py

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Sign-off: both levels' layouts and views, the sign-off command and the project's own
# checks on each level, then the four-state check and the bad-input tests, which all run
# even when one fails. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

handoff_levels:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory handoff LEVEL=$$level || exit 1; done

signoff: handoff_levels
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level -j $(THREADS) || status=1; \
	  $(MAKE) --no-print-directory checks LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory xprop xprop-negative || status=1; \
	$(MAKE) --no-print-directory eco_test eco-negative eco-negative-change || status=1; \
	exit $$status

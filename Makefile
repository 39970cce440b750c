# txbuf build

include tools/tools.mk
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all flow synth floorplan place detail_place image floorplan_check clean_flow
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

export DESIGN THREADS PLATFORM_DIR SDC_FILE SDC_DIRS LEF_FILES SLOW_LIBS RTL_FILES
LIB_FILES = $(SLOW_LIBS)
export LIB_FILES

LAYOUT_SCRIPTS := flow/load.tcl flow/settings.tcl flow/constraints.tcl flow/place_checks.tcl
LAYOUT_READS := $(LEF_FILES) $(SLOW_LIBS) $(SDC_SOURCES) $(LAYOUT_SCRIPTS) flow/config.mk tools/tools.mk

flow: detail_place image

# Synthesis
synth: $(FLOW_BUILD)/synth/$(DESIGN).v

$(FLOW_BUILD)/synth/inputs.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SLOW_LIBS) $(LEF_FILES) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk flow/config.mk,$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_BUILD)/synth/inputs.md5
	@echo "synth: $(SYNTH_TOOL), $(words $(RTL_FILES)) sources"
	@start=$$(date +%s); \
	SYNTH_DIR=$(@D) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log | grep -E '^synth: ' || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "synth: done in $$(( $$(date +%s) - start )) s"

# Floorplan, pins, power grid and scan flops
floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN).odb

$(FLOW_BUILD)/floorplan/inputs.md5: $(FLOW_BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$(FLOW_BUILD)/synth/$(DESIGN).v $(LAYOUT_READS) flow/floorplan.tcl flow/noc_tracks.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/floorplan/$(DESIGN).odb: $(FLOW_BUILD)/floorplan/inputs.md5
	$(call layout_stage,floorplan,NETLIST=$(FLOW_BUILD)/synth/$(DESIGN).v)

# Global placement and scan stitching
place: $(FLOW_BUILD)/place/$(DESIGN).odb

$(FLOW_BUILD)/place/inputs.md5: $(FLOW_BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/floorplan/$(DESIGN).odb $(LAYOUT_READS) flow/place.tcl flow/scan_stitch.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/place/$(DESIGN).odb: $(FLOW_BUILD)/place/inputs.md5
	$(call layout_stage,place,INPUT_DB=$(FLOW_BUILD)/floorplan/$(DESIGN).odb)

# Repair and detailed placement
detail_place: $(FLOW_BUILD)/detail_place/$(DESIGN).odb

$(FLOW_BUILD)/detail_place/inputs.md5: $(FLOW_BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/place/$(DESIGN).odb $(LAYOUT_READS) flow/detail_place.tcl,$(LAYOUT_DONT_USE) $(TOOL_VERSIONS))

$(FLOW_BUILD)/detail_place/$(DESIGN).odb: $(FLOW_BUILD)/detail_place/inputs.md5
	$(call layout_stage,detail_place,INPUT_DB=$(FLOW_BUILD)/place/$(DESIGN).odb)

define layout_stage
	@echo "$(1): $(LAYOUT_TOOL), flow/$(1).tcl"
	@start=$$(date +%s); \
	RESULTS=$(@D) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(2) \
	  $(LAYOUT_RUN) flow/$(1).tcl 2>&1 | tee $(@D)/$(1).log | grep -E '^[a-z]+: |^(worst|tns) ' \
	  || { tail -20 $(@D)/$(1).log; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Picture of the placed layout
image: $(FLOW_BUILD)/$(DESIGN).png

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

clean_flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/place $(FLOW_BUILD)/detail_place

FORCE:

# Equivalence of the placed netlist to the RTL, and of the synthesized netlist to release 1.2

EQUIV_BUILD ?= build/equiv
EQUIV_STAGE ?= detail_place
EQUIV_RUN ?= $(EQUIV_BUILD)/run
EQUIV_NETLIST ?= $(EQUIV_BUILD)/$(EQUIV_STAGE)/$(DESIGN).v
EQUIV_STAGES ?= $(FLOW_BUILD)/synth/stages
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900

# The RTL ties the scan outputs low and the stitched chains drive them, so
# they are taken off both designs and scan_en and scan_mode are held at 0.
EQUIV_UNCOMPARED ?= scan_out

export EQUIV_THREADS EQUIV_WALL EQUIV_UNCOMPARED

# Two netlists of one layout, such as a renamed hand-off netlist and the flow's, proved
# register by register with nothing held: GOLDEN TOP CANDIDATE TOP RUN_FOLDER
EQUIV_CLOCKS := core_clk, cfg_clk, rx_clk
EQUIV_NETLISTS := tools/equiv_netlists.sh
export EQUIV_CLOCKS

.PHONY: equiv equiv_release equiv_release-negative equiv_release-negative-rtl

# Run one job in its real folder, since the checker refuses a path through a
# symbolic link. Only exit 0 passes, because a fault can also end as no answer.
define equiv_check
	@echo "$(2): $(EQUIV_TOOL), $(3), $(EQUIV_THREADS) threads, at most $(EQUIV_WALL) s"
	@start=$$(date +%s); \
	cd "$$(realpath $(1))" || exit 1; \
	rm -rf out; \
	mkdir out; \
	$(EQUIV_TOOL) --config job.yaml > out/eqcheck.out 2>&1; \
	status=$$?; \
	echo $$status > out/exit; \
	grep -h -E 'Found difference for|Verdict:' out/eqcheck.out | sed -E 's/^.*\[eqcheck\] (Verdict: )?/$(2): /' || tail -20 out/eqcheck.out; \
	echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# Write a reference from RTL sources, without the uncompared ports
define equiv_reference
	@mkdir -p $(@D)
	@echo "$(2): $(SYNTH_TOOL) ref, $(words $(1)) sources"
	@$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_UNCOMPARED)) --findings $(@D)/ref.findings \
	  --threads $(EQUIV_THREADS) -o $@ $(1) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	@echo "$(2): reference findings: $$(grep -v -E '^(wire|module|file|memory) ' $(@D)/ref.findings | cut -d ' ' -f 1 | sort | uniq -c | xargs)"
endef

# Placed netlist against the RTL

# Write the netlist of the layout stage, without tap cells
$(EQUIV_BUILD)/$(EQUIV_STAGE)/$(DESIGN).v: $(FLOW_BUILD)/$(EQUIV_STAGE)/$(DESIGN).odb
	@mkdir -p $(@D)
	@echo "equiv: $(LAYOUT_TOOL), netlist of $<"
	@printf '%s\n' 'source flow/load.tcl' 'write_verilog -remove_cells $$tap_cell $@' | \
	  RESULTS=$(@D) INPUT_DB=$< DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(EQUIV_THREADS) /dev/stdin > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }
	@test -s $@

$(EQUIV_RUN)/in/ref.v: $(RTL_FILES) $(SLOW_LIBS) tools/equiv.mk
	$(call equiv_reference,$(RTL_FILES),equiv)

# Copy the netlist into the run and fill in the job. The gates stay cells here,
# because both designs gate the same registers.
$(EQUIV_RUN)/job.yaml: $(EQUIV_NETLIST) $(EQUIV_STAGES)/hints.lec tools/equiv_job.yaml.in tools/equiv_inputs.tcl tools/equiv.mk
	@mkdir -p $(@D)/in
	@EQUIV_STAGES='$(EQUIV_STAGES)' EQUIV_GATES=as_cells \
	  tclsh tools/equiv_inputs.tcl tools/equiv_job.yaml.in $@ $(EQUIV_NETLIST) $(@D)/in/$(DESIGN).v

$(EQUIV_STAGES)/hints.lec: $(FLOW_BUILD)/synth/$(DESIGN).v
	@test -s $@ || { echo "equiv: no $@; synthesis must write its stages"; exit 1; }

equiv: $(EQUIV_RUN)/in/ref.v $(EQUIV_RUN)/job.yaml
	$(call equiv_check,$(EQUIV_RUN),equiv,$(EQUIV_NETLIST) against the RTL)

# Synthesized netlist against release 1.2, which holds for the RTL of commit a89037f and is not
# run by make signoff or CI since the RTL repairs of release 1.6 change the function

# The reference is the committed copy of release 1.2's RTL with its STATUS
# patch, whose bank and class gates are RTL instances. A direct proof found no
# register relation within 900 s, so it goes in two steps through a netlist
# that synthesis builds from the copy with the flow's script and settings:
# the copy against that netlist, registers matched by behaviour, then that
# netlist against the new one register by register, since both keep the RTL's
# register names. Every clock gate is read as the load enable of its flops.
RELEASE_SOURCE ?= tests/fixtures/release_1_2
RELEASE_FILES = $(addprefix $(RELEASE_SOURCE)/,$(shell grep -v '^#' $(RELEASE_SOURCE)/sources.f))
RELEASE_BUILD ?= $(EQUIV_BUILD)/release
RELEASE_FLOW := $(RELEASE_BUILD)/flow
RELEASE_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN).v
RELEASE_RUN ?= $(RELEASE_BUILD)/run

# Synthesize the copy with the flow's own rule and settings
.PHONY: equiv_release_synth equiv_release_reference equiv_release_netlist
equiv_release_synth:
	@$(MAKE) --no-print-directory FLOW_BUILD=$(RELEASE_FLOW) RTL_FILES='$(RELEASE_FILES)' $(RELEASE_FLOW)/synth/$(DESIGN).v
	@test -s $(RELEASE_FLOW)/synth/hints/hints.lec || { echo "equiv_release: no hints from the synthesis of the copy"; exit 1; }

$(RELEASE_BUILD)/reference/in/ref.v: $(RELEASE_FILES) $(RELEASE_SOURCE)/sources.f $(SLOW_LIBS) tools/equiv.mk
	$(call equiv_reference,$(RELEASE_FILES),equiv_release)

# First step: the copy against its own netlist, with that synthesis' hints
$(RELEASE_BUILD)/reference/job.yaml: $(RELEASE_FLOW)/synth/$(DESIGN).v tools/equiv_job.yaml.in tools/equiv_inputs.tcl tools/equiv.mk
	@mkdir -p $(@D)/in
	@EQUIV_STAGES='$(RELEASE_FLOW)/synth/hints' EQUIV_GATES=as_enables \
	  tclsh tools/equiv_inputs.tcl tools/equiv_job.yaml.in $@ $(RELEASE_FLOW)/synth/$(DESIGN).v $(@D)/in/$(DESIGN).v

# Second step: that netlist against the new one
$(RELEASE_RUN)/job.yaml: $(RELEASE_NETLIST) $(RELEASE_FLOW)/synth/$(DESIGN).v $(RELEASE_BUILD)/reference/in/ref.v \
  tools/equiv_paired_job.yaml.in tools/equiv_inputs.tcl tools/equiv.mk
	@mkdir -p $(@D)/in
	@cp $(RELEASE_BUILD)/reference/in/ref.v.boxes $(@D)/in/
	@EQUIV_STAGES= EQUIV_GATES=as_enables \
	  tclsh tools/equiv_inputs.tcl tools/equiv_paired_job.yaml.in $@ $(RELEASE_NETLIST) $(@D)/in/$(DESIGN).v \
	  $(RELEASE_FLOW)/synth/$(DESIGN).v $(@D)/in/golden.v

# Run both steps, and fail after both have run if either fails
equiv_release: equiv_release_synth
	@status=0; \
	$(MAKE) --no-print-directory equiv_release_reference || status=1; \
	$(MAKE) --no-print-directory equiv_release_netlist || status=1; \
	if [ $$status -ne 0 ]; then echo "equiv_release: FAIL, $(RELEASE_NETLIST) against release 1.2"; exit 1; fi; \
	echo "equiv_release: PASS, $(RELEASE_NETLIST) against release 1.2"

equiv_release_reference: $(RELEASE_BUILD)/reference/in/ref.v $(RELEASE_BUILD)/reference/job.yaml
	$(call equiv_check,$(RELEASE_BUILD)/reference,equiv_release,release 1.2 against its synthesized netlist)

equiv_release_netlist: $(RELEASE_RUN)/job.yaml
	$(call equiv_check,$(RELEASE_RUN),equiv_release,$(RELEASE_NETLIST) against release 1.2's synthesized netlist)

# Bad inputs of the proof against release 1.2

# Each bad input must make the second job find a difference, and every point
# that it names must lie behind the fault. The checker ends with exit 1, or
# with exit 2 (unmatched registers) where the broken gate has no partner by
# name in the release's netlist; no other end counts.
define release_negative
	@echo "equiv_release-negative: proof of $(3), which must fail"
	@$(MAKE) --no-print-directory equiv_release_synth
	@if $(MAKE) --no-print-directory equiv_release_netlist RELEASE_NETLIST=$(1) RELEASE_RUN=$(2); then \
	  echo "equiv_release-negative: FAIL, the proof passed $(3)"; exit 1; fi
	@python3 tools/equiv_difference.py $(2)/out/report.json $(4) equiv_release-negative
endef

RELEASE_NEGATIVE := $(EQUIV_BUILD)/release_negative

# Drive one inferred gate's enable from a single term of its logic
equiv_release-negative: $(RELEASE_NETLIST)
	@mkdir -p $(RELEASE_NEGATIVE)/gate
	@python3 tests/cases/equiv_release/drop_enable_term.py $(RELEASE_NETLIST) $(RELEASE_NEGATIVE)/gate/$(DESIGN).v \
	  $(RELEASE_NEGATIVE)/gate/expected.txt
	$(call release_negative,$(RELEASE_NEGATIVE)/gate/$(DESIGN).v,$(RELEASE_NEGATIVE)/gate/run,a netlist with a gate enable missing a term,$(RELEASE_NEGATIVE)/gate/expected.txt)

# Synthesize the new RTL with one enable written wrong, which the proof
# against the new RTL cannot see
RELEASE_BAD_RTL := $(RELEASE_NEGATIVE)/rtl

equiv_release-negative-rtl:
	@rm -rf $(RELEASE_BAD_RTL)
	@mkdir -p $(RELEASE_BAD_RTL)
	@cp -r rtl $(RELEASE_BAD_RTL)/
	@patch -s -p1 -d $(RELEASE_BAD_RTL) --batch --fuzz=0 < tests/cases/equiv_release/bank_enable.patch
	@$(MAKE) --no-print-directory FLOW_BUILD=$(RELEASE_BAD_RTL)/flow RTL_FILES='$(addprefix $(RELEASE_BAD_RTL)/,$(RTL_FILES))' \
	  $(RELEASE_BAD_RTL)/flow/synth/$(DESIGN).v
	$(call release_negative,$(RELEASE_BAD_RTL)/flow/synth/$(DESIGN).v,$(RELEASE_BAD_RTL)/run,the netlist of RTL with a wrong enable,tests/cases/equiv_release/bank_enable.expected)

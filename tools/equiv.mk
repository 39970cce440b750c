# Equivalence of the placed netlist to the RTL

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

export EQUIV_STAGES EQUIV_THREADS EQUIV_WALL EQUIV_UNCOMPARED

.PHONY: equiv

# Write the netlist of the layout stage, without tap cells
$(EQUIV_BUILD)/$(EQUIV_STAGE)/$(DESIGN).v: $(FLOW_BUILD)/$(EQUIV_STAGE)/$(DESIGN).odb
	@mkdir -p $(@D)
	@echo "equiv: $(LAYOUT_TOOL), netlist of $<"
	@printf '%s\n' 'source flow/load.tcl' 'write_verilog -remove_cells $$tap_cell $@' | \
	  RESULTS=$(@D) INPUT_DB=$< DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(EQUIV_THREADS) /dev/stdin > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }
	@test -s $@

# Write the RTL as the reference
$(EQUIV_RUN)/in/ref.v: $(RTL_FILES) $(SLOW_LIBS) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: $(SYNTH_TOOL) ref, $(words $(RTL_FILES)) sources"
	@$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_UNCOMPARED)) --findings $(@D)/ref.findings \
	  --threads $(EQUIV_THREADS) -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	@echo "equiv: reference findings: $$(grep -v -E '^(wire|module|file|memory) ' $(@D)/ref.findings | cut -d ' ' -f 1 | sort | uniq -c | xargs)"

# Copy the netlist into the run and fill in the job
$(EQUIV_RUN)/job.yaml: $(EQUIV_NETLIST) $(EQUIV_STAGES)/hints.lec tools/equiv_job.yaml.in tools/equiv_inputs.tcl tools/equiv.mk
	@mkdir -p $(@D)/in
	@tclsh tools/equiv_inputs.tcl $(EQUIV_NETLIST) $(@D)/in/$(DESIGN).v tools/equiv_job.yaml.in $@

$(EQUIV_STAGES)/hints.lec: $(FLOW_BUILD)/synth/$(DESIGN).v
	@test -s $@ || { echo "equiv: no $@; synthesis must write its stages"; exit 1; }

# Run the check in the real folder, since the checker refuses a path through
# a symbolic link. Only exit 0 passes, because a fault can also end as no answer.
equiv: $(EQUIV_RUN)/in/ref.v $(EQUIV_RUN)/job.yaml
	@echo "equiv: $(EQUIV_TOOL), $(EQUIV_NETLIST) against the RTL, $(EQUIV_THREADS) threads, at most $(EQUIV_WALL) s"
	@start=$$(date +%s); \
	cd "$$(realpath $(EQUIV_RUN))" || exit 1; \
	rm -rf out; \
	mkdir out; \
	$(EQUIV_TOOL) --config job.yaml > out/eqcheck.out 2>&1; \
	status=$$?; \
	grep -h -E 'Found difference for|Verdict:' out/eqcheck.out | sed -E 's/^.*\[eqcheck\] (Verdict: )?/equiv: /' || tail -20 out/eqcheck.out; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

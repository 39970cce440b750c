# Continuous integration

# Each step runs even when an earlier one fails, so that one run reports them all.
CI_OUT := build/ci
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := ci-signoff ci-flow ci-floorplan ci-early ci-north ci-equiv ci-grade

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, design and testbench, with mutants
ci-signoff:
	signoff run signoff/txbuf.toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/signoff -j $(THREADS)

# Flow through global placement, which stops on an unconstrained endpoint,
# an unmatched constraint, an illegal macro or an unconnected supply
ci-flow: place

# Floorplan and scan targets of the placed design
ci-floorplan: floorplan_check

# Constraints and taps of the placed design in every mode and corner
ci-early: place
	signoff run signoff/txbuf.toml --early $(FLOW_BUILD)/place/$(DESIGN).def --out $(CI_OUT)/early -j $(THREADS)

# txbuf_north, whose RTL and bench are txbuf's: its flow through global placement, its
# floorplan and scan targets, and its constraints and taps in every mode and corner
ci-north:
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=txbuf_north place floorplan_check || status=1; \
	signoff run signoff/txbuf_north.toml --early build/txbuf_north/flow/place/$(DESIGN).def --out $(CI_OUT)/north_early \
	  -j $(THREADS) || status=1; \
	exit $$status

# Placed netlist against the RTL
ci-equiv: equiv

# Pacing of both speed grades in the model and of the 1,000 MHz grade in the RTL, and the lane
# budgets of both grades' constraints, with their bad inputs
ci-grade:
	$(MAKE) --no-print-directory pacing pacing-negative pacing_rtl pacing_rtl-negative lane_budget lane_budget-negative

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/drfe.toml
THREADS ?= 8

.PHONY: all ci bench vectors coefficients sims early signoff clean

all: ci

# GENERATED SOURCES
coefficients:
	$(PYTHON) scripts/farrow_coefficients.py --sv rtl/drfe_coefficients_pkg.sv --rst doc/coefficients.rst

vectors:
	$(PYTHON) model/make_vectors.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,size -j $(THREADS) --out build/signoff/function

-include flow/flow.mk
-include flow/handoff.mk
-include tests/sims.mk
-include tests/clocks.mk
-include tests/gates.mk
-include tests/gating.mk
-include tests/frames.mk
-include tests/bench.mk

# CONTINUOUS INTEGRATION
# The size check reads the synthesized netlist, so the flow runs before the function checks.
ci: sims adc-reset-race dropout-limit queue-wait bench-bad flow-ci function

# SIGN-OFF
# The flow is rebuilt to the GDS where its inputs changed, then the sign-off run goes with the hand-off views and
# the own checks beside it, each check with its bad case. A failing step stops none of the others, and fails the
# target.
OWN_CHECKS = sims gating-bench gating-bench-bad check-floorplan clock-check clock-check-bad scan-shift scan-shift-bad \
  idle-power idle-power-bad topmetal2-check topmetal2-check-bad handoff-timing-check handoff-timing-check-bad \
  handoff-lef-check handoff-lef-check-bad ir-crossings adc-reset-race adc-reset-race-bad dropout-limit dropout-limit-bad \
  dropout-limit-bound-bad dropout-limit-slack-bad dropout-limit-gates dropout-limit-gates-bad queue-wait queue-wait-bad bench-bad

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures. The hand-off views and the
# own checks run beside the sign-off run, on OWN_THREADS, and their output follows the sign-off's at the end.
OWN_THREADS = 4

signoff: $(FLOW_BUILD)/6_final.gds
	@mkdir -p build; rm -f build/own_checks.status; \
	{ status=0; \
	  $(MAKE) --no-print-directory handoff THREADS=$(OWN_THREADS) || status=1; \
	  $(MAKE) --no-print-directory -k $(OWN_CHECKS) THREADS=$(OWN_THREADS) || status=1; \
	  echo $$status > build/own_checks.status; } > build/own_checks.log 2>&1 & \
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait; \
	cat build/own_checks.log; \
	if [ "$$(cat build/own_checks.status 2>/dev/null)" != 0 ]; then echo "Hand-off or own checks failed"; status=1; fi; \
	exit $$status

clean:
	rm -rf build/signoff build/flow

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
-include tests/sims.mk

# CONTINUOUS INTEGRATION
# The size check reads the synthesized netlist, so the flow runs before the function checks.
ci: sims flow-ci function

# SIGN-OFF
signoff:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/signoff build/flow

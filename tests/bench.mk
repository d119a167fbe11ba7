# MAIN BENCH ON A CHANGED RTL
# One run of the main bench on the RTL and on a copy of the RTL with each change in tests/cases/bench/ applied. The
# run is named in the change's .args file (+test=NAME).
# The run must pass on the RTL and fail on every change. Both are built alike with Verilator and the kit's cell and
# SRAM models, so a failure on a change comes from the change and not from the simulator.
BENCH_BAD_DIR := build/bench_bad
BENCH_BAD_CASES := $(basename $(notdir $(wildcard tests/cases/bench/*.diff)))
BENCH_BAD_TIMEOUT ?= 300

.PHONY: bench-bad

# $(1) folder, $(2) RTL folder, $(3) bench run: builds the bench and leaves its run in $(1)/run.log
define bench_bad_run
	mkdir -p $(1)/obj; \
	$(GATE_VERILATOR) --x-assign unique --x-initial unique --top-module drfe_tb -I$(2) --Mdir $(1)/obj -o drfe_tb \
	  $(GATING_SOURCES) $(patsubst rtl/%,$(2)/%,$(GATING_RTL)) tb/drfe_tb.sv > $(1)/build.log 2>&1 \
	  || { grep '%Error' $(1)/build.log | head -10; exit 1; }; \
	timeout $(BENCH_BAD_TIMEOUT) $(1)/obj/drfe_tb +test=$(3) > $(1)/run.log 2>&1; \
	echo $$? > $(1)/exit
endef

# The bench reads its vectors from tb/vectors, so every run starts in the project's root.
bench-bad: $(GATING_DIR)/cells.v
	@rm -rf $(BENCH_BAD_DIR); status=0; \
	for case in $(BENCH_BAD_CASES); do \
	  run=$$(sed -n 's/^+test=\([a-z_]*\)$$/\1/p' tests/cases/bench/$$case.args 2>/dev/null); \
	  [ -f tb/vectors/$$run.run ] || { echo "$$case: no bench run named in $$case.args"; status=1; continue; }; \
	  good=$(BENCH_BAD_DIR)/good/$$run; \
	  if [ ! -f $$good/exit ]; then \
	    ( $(call bench_bad_run,$$good,rtl,$$run) ) || { echo "$$run: bench does not build"; status=1; continue; }; \
	  fi; \
	  if [ "$$(cat $$good/exit)" != 0 ] || ! grep -q '^BENCH PASS' $$good/run.log; then \
	    grep '^ERROR\|^BENCH' $$good/run.log | head -10; echo "$$run: fails on the RTL"; status=1; continue; \
	  fi; \
	  folder=$(BENCH_BAD_DIR)/bad/$$case; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch -s -f -p0 -d $$folder < tests/cases/bench/$$case.diff > $$folder/patch.log 2>&1 \
	    || { cat $$folder/patch.log; echo "$$case: change does not apply"; status=1; continue; }; \
	  ( $(call bench_bad_run,$$folder,$$folder/rtl,$$run) ) || { echo "$$case: bench does not build"; status=1; continue; }; \
	  grep '^ERROR' $$folder/run.log | head -6; \
	  if [ "$$(cat $$folder/exit)" = 0 ] && grep -q '^BENCH FAIL ([0-9]* errors)' $$folder/run.log \
	    && ! grep -q '^BENCH PASS' $$folder/run.log; then \
	    echo "$$case: the $$run run fails as it should"; \
	  else \
	    echo "$$case: the $$run run did not fail with its verdict (exit $$(cat $$folder/exit))"; status=1; \
	  fi; \
	done; \
	[ -n "$(BENCH_BAD_CASES)" ] || { echo "no changes in tests/cases/bench"; status=1; }; \
	exit $$status

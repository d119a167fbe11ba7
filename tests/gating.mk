# GATING BENCH
# The sign-off runs the gating bench as an extra bench. Here it runs on the RTL with the kit's cell and SRAM
# models, and on each change in tests/cases/gating_bench/ applied to a copy of the RTL, where it must fail.
GATING_DIR := build/gating
GATING_CASES := $(basename $(notdir $(wildcard tests/cases/gating_bench/*.diff)))
GATING_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
GATING_SOURCES := $(GATING_DIR)/cells.v tests/gates/sg13g2_slgcp_1.v $(GATE_SRAM_MODELS)
GATING_BENCH := tests/drfe_gating_probe.sv tests/drfe_gating_tb.sv

.PHONY: gating-bench gating-bench-bad

$(GATING_DIR)/cells.v: scripts/gate_models.py tests/gates/sg13g2_slgcp_1.v
	@mkdir -p $(GATING_DIR)
	$(PYTHON) scripts/gate_models.py --liberty $(GATE_LIBERTY) --hand tests/gates/sg13g2_slgcp_1.v \
	  --other $(GATE_MACRO_MODELS) --out $@

# $(1) folder, $(2) RTL folder: builds the bench and leaves its run in $(1)/run.log
define gating_run
	mkdir -p $(1)/obj; \
	$(GATE_VERILATOR) --x-assign unique --x-initial unique --top-module drfe_gating_tb -I$(2) --Mdir $(1)/obj \
	  -o gating $(GATING_SOURCES) $(patsubst rtl/%,$(2)/%,$(GATING_RTL)) $(GATING_BENCH) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }; \
	timeout 120 $(1)/obj/gating +test=gating +period_ns=8.333 > $(1)/run.log 2>&1 || true
endef

gating-bench: $(GATING_DIR)/cells.v
	@$(call gating_run,$(GATING_DIR)/good,rtl)
	@grep -q '^BENCH PASS' $(GATING_DIR)/good/run.log \
	  || { grep 'ERROR\|BENCH' $(GATING_DIR)/good/run.log | head -20; echo "GATING BENCH FAIL on the RTL"; exit 1; }
	@echo "GATING BENCH PASS on the RTL"

# A case passes when the bench reports BENCH FAIL on it; a change that no longer applies fails the target.
gating-bench-bad: $(GATING_DIR)/cells.v
	@status=0; \
	for case in $(GATING_CASES); do \
	  folder=$(GATING_DIR)/bad/$$case; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch -s -p0 -d $$folder < tests/cases/gating_bench/$$case.diff || { echo "$$case: change does not apply"; status=1; continue; }; \
	  ( $(call gating_run,$$folder,$$folder/rtl) ) || { echo "$$case: bench does not build"; status=1; continue; }; \
	  if grep -q '^BENCH FAIL' $$folder/run.log && ! grep -q '^BENCH PASS' $$folder/run.log; then \
	    echo "$$case: fails as it should ($$(grep -c '^ERROR' $$folder/run.log) errors)"; \
	  else \
	    echo "$$case: the bench did not fail"; status=1; \
	  fi; \
	done; \
	exit $$status

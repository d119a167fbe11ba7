# FRAME PATH BENCHES
# Own benches of the frame path on the RTL with the kit's cell and SRAM models, on Verilator. Each run prints
# one verdict line, and a run that stops without it, crashes or times out fails its target.
FRAMES_DIR := build/frames
FRAMES_RTL ?= rtl
FRAMES_SOURCES = $(GATING_DIR)/cells.v $(GATE_SRAM_MODELS) $(patsubst rtl/%,$(FRAMES_RTL)/%,$(GATING_RTL))
FRAMES_VERILATOR = $(GATE_VERILATOR) -O3 --x-assign unique --x-initial unique -Itests -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"

.PHONY: adc-reset-race adc-reset-race-bad dropout-limit dropout-limit-bad dropout-limit-bound-bad dropout-limit-slack-bad \
  dropout-limit-gates dropout-limit-gates-bad queue-wait queue-wait-bad

# $(1) bench, $(2) verdict line for a failed build: builds build/frames/$(1)/obj/$(1)
define frames_build
	@mkdir -p $(FRAMES_DIR)/$(1)
	$(FRAMES_VERILATOR) --top-module $(1)_tb --Mdir $(FRAMES_DIR)/$(1)/obj -o $(1) $(FRAMES_SOURCES) \
	  tests/$(1)_tb.sv > $(FRAMES_DIR)/$(1)/build.log 2>&1 \
	  || { grep '%Error' $(FRAMES_DIR)/$(1)/build.log | head -10; echo "$(2)"; exit 1; }
endef

# DROPOUT AT THE DOPPLER EXTREMES
# 4,520 missing frames, the limit that the specification gives for the fast extreme, inside a second and across
# the end of a second of 117,187 frames, where no frame may be lost either. 4,800 missing frames make the fill
# timer lag a frame at the fast extreme, and the header after them must still be replaced by zeros, inside a
# second and across the end of a 117,188-frame second. At the slow extreme 4,607 fills across the end of a
# 117,187-frame second still keep the next frame and 4,608 cost it. 4,500 missing frames that end with frame
# 117,187 of a 117,188-frame second must keep frame 0 of the next second, unflagged, at both extremes. At the fast
# extreme that header reaches the queue about 450 cycles ahead of its frame time and is delivered only because of
# the 7 n >> 6 terms of the early bound, which dropout-limit-slack-bad removes. At the fast extreme 1,766 missing
# frames followed by 26 frames, and 4,500 followed by 3, leave the header of frame 117,186 of a 117,188-frame second
# about 310 and 960 cycles in the queue behind the reader's lag. Frame 117,187 is then missing alone, and frame 0
# after its fill must be delivered unflagged, because the early bound counts from the headers' arrivals at the queue
# and not from their takes. Four runs at once, about 5 million clk_adc cycles each.
DROPOUT_MISSING ?= 4520
DROPOUT_LAG_MISSING ?= 4800
DROPOUT_TIMEOUT ?= 1800
DROPOUT_RUNS ?= fast slow fast-117187 slow-117187 fast-lag fast-117188-lag slow-117187-4607 slow-117187-4608 \
  fast-117188-last slow-117188-last fast-117188-1766-26 fast-117188-4500-3

DROPOUT_ARGS_fast = +extreme=fast +missing=$(DROPOUT_MISSING)
DROPOUT_ARGS_slow = +extreme=slow +missing=$(DROPOUT_MISSING)
DROPOUT_ARGS_fast-117187 = +extreme=fast +missing=$(DROPOUT_MISSING) +second=117187
DROPOUT_ARGS_slow-117187 = +extreme=slow +missing=$(DROPOUT_MISSING) +second=117187
DROPOUT_ARGS_fast-lag = +extreme=fast +missing=$(DROPOUT_LAG_MISSING) +outcome=lag
DROPOUT_ARGS_fast-117188-lag = +extreme=fast +missing=$(DROPOUT_LAG_MISSING) +second=117188 +outcome=lag
DROPOUT_ARGS_slow-117187-4607 = +extreme=slow +missing=4607 +second=117187
DROPOUT_ARGS_slow-117187-4608 = +extreme=slow +missing=4608 +second=117187 +outcome=zeros
DROPOUT_ARGS_fast-117188-last = +extreme=fast +missing=4500 +second=117188 +lead=4500
DROPOUT_ARGS_slow-117188-last = +extreme=slow +missing=4500 +second=117188 +lead=4500
DROPOUT_ARGS_fast-117188-1766-26 = +extreme=fast +missing=1766 +between=26 +second=117188 +lead=1793
DROPOUT_ARGS_fast-117188-4500-3 = +extreme=fast +missing=4500 +between=3 +second=117188 +lead=4504

dropout-limit: $(GATING_DIR)/cells.v
	$(call frames_build,dropout_limit,DROPOUT FAIL: the bench does not build)
	@rm -f $(FRAMES_DIR)/dropout_limit/*.log $(FRAMES_DIR)/dropout_limit/*.log.end
	@printf '%s\n' $(foreach run,$(DROPOUT_RUNS),"$(run) $(DROPOUT_ARGS_$(run))") | xargs -P 4 -L 1 sh -c \
	  'start=$$(date +%s); timeout $(DROPOUT_TIMEOUT) $(FRAMES_DIR)/dropout_limit/obj/dropout_limit +name=$$0 "$$@" \
	  > $(FRAMES_DIR)/dropout_limit/$$0.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(FRAMES_DIR)/dropout_limit/$$0.log.end'
	@status=0; for run in $(DROPOUT_RUNS); do \
	  log=$(FRAMES_DIR)/dropout_limit/$$run.log; \
	  read code seconds < $$log.end || { code=1; seconds=0; }; \
	  grep '^ERROR\|^LOG_COUNT\|^entry' $$log | head -24; \
	  verdict=$$(grep -h "^DROPOUT $$run \(PASS\|FAIL\)" $$log || echo "DROPOUT $$run FAIL (no verdict)"); \
	  echo "$$verdict, exit $$code, $$seconds s"; \
	  if [ $$code -ne 0 ] || ! echo "$$verdict" | grep -q PASS; then status=1; fi; \
	done; exit $$status

# THE EARLY BOUND ON THE FINAL NETLIST
# The runs that end with frame 117,187 of a 117,188-frame second at the fast extreme (a lone missing frame after
# 1,766 and after 4,500 missing frames, and 4,500 missing frames that end with it), on the netlist of the final
# stage with the kit's cell models (functional, no delays) in place of the RTL. The bench drives and reads only the
# block's ports. About 20 minutes, three runs at once.
FRAMES_GATE_DIR := $(FRAMES_DIR)/gates
DROPOUT_GATE_RUNS ?= fast-117188-1766-26 fast-117188-4500-3 fast-117188-last

dropout-limit-gates:
	$(gate_netlist)
	$(call gate_models,$(FRAMES_GATE_DIR),$(GATE_NETLIST))
	@$(MAKE) --no-print-directory dropout-limit FRAMES_DIR=$(FRAMES_GATE_DIR) DROPOUT_RUNS="$(DROPOUT_GATE_RUNS)" \
	  DROPOUT_TIMEOUT=3600 FRAMES_SOURCES="$(FRAMES_GATE_DIR)/netlist.v $(FRAMES_GATE_DIR)/cells.v $(GATE_SRAM_MODELS)"

# The runs must fail on the netlist that synthesis makes of the RTL without the early bound's 7 n >> 6 term
# (tests/cases/frames/no_early_slack.diff), where frame 0 after the 4,500-frame run is dropped as late.
FRAMES_GATE_BAD := $(FRAMES_GATE_DIR)/bad

dropout-limit-gates-bad:
	@rm -rf $(FRAMES_GATE_BAD); mkdir -p $(FRAMES_GATE_BAD); cp -r rtl $(FRAMES_GATE_BAD)/rtl
	@patch -s -f -p0 -d $(FRAMES_GATE_BAD) < tests/cases/frames/no_early_slack.diff \
	  || { echo "no_early_slack: change does not apply"; exit 1; }
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FRAMES_GATE_BAD)/orfs) \
	  VERILOG_FILES="$(sort $(abspath $(patsubst rtl/%,$(FRAMES_GATE_BAD)/rtl/%,$(wildcard rtl/*.sv))))" \
	  NUM_CORES=4 DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys \
	  > $(FRAMES_GATE_BAD)/synth.log 2>&1 || { tail -20 $(FRAMES_GATE_BAD)/synth.log; exit 1; }
	@$(MAKE) --no-print-directory dropout-limit-gates FRAMES_GATE_DIR=$(FRAMES_GATE_BAD)/gates \
	  GATE_NETLIST=$(FRAMES_GATE_BAD)/orfs/results/ihp-sg13g2/drfe/base/1_2_yosys.v DROPOUT_GATE_RUNS=fast-117188-last \
	  > $(FRAMES_GATE_BAD)/make.log 2>&1; \
	grep '^DROPOUT\|^ERROR' $(FRAMES_GATE_BAD)/make.log | head -12; \
	grep -q '^DROPOUT fast-117188-last FAIL ([0-9]* errors), exit 0, ' $(FRAMES_GATE_BAD)/make.log \
	  || { echo "no_early_slack: the run on the netlist did not fail"; exit 1; }
	@echo "no_early_slack: fails on the netlist as it should"

# CLK_ADC RESET AGAINST A HEADER TAKE
# The bench holds a stage inside the frame buffer, so it must find that synchronizer there.
RACE_TIMEOUT ?= 300

adc-reset-race: $(GATING_DIR)/cells.v
	@grep -qw 'adc_state_sync' $(FRAMES_RTL)/drfe_frame_buffer.sv \
	  || { echo "ADC RESET RACE FAIL: no adc_state_sync in $(FRAMES_RTL)/drfe_frame_buffer.sv to hold"; exit 1; }
	$(call frames_build,adc_reset_race,ADC RESET RACE FAIL: the bench does not build against the names it reaches in the RTL)
	@start=$$(date +%s); timeout $(RACE_TIMEOUT) $(FRAMES_DIR)/adc_reset_race/obj/adc_reset_race \
	  > $(FRAMES_DIR)/adc_reset_race/run.log 2>&1; \
	  code=$$?; seconds=$$(( $$(date +%s) - start )); log=$(FRAMES_DIR)/adc_reset_race/run.log; \
	  grep '^ERROR\|^reset\|^adc_state_sync\|^LOG_COUNT' $$log | head -24; \
	  verdict=$$(grep -h '^ADC RESET RACE \(PASS\|FAIL\)' $$log || echo 'ADC RESET RACE FAIL (no verdict)'); \
	  echo "$$verdict, exit $$code, $$seconds s"; [ $$code -eq 0 ] && echo "$$verdict" | grep -q PASS

# HEADER WAITS IN THE QUEUE
# The frame buffer alone, with clk_adc 1 ps faster than clk_dsp and its phase drawn from the seed. Headers are
# taken from an empty queue, from bursts of two to four taken 200 to 900 cycles apart, past the full count of
# 4,095, and after a restart of each kind with four headers held. About 130,000 clk_dsp cycles.
QUEUE_WAIT_TIMEOUT ?= 120
QUEUE_WAIT_SEED ?= 1

queue-wait: $(GATING_DIR)/cells.v
	$(call frames_build,queue_wait,QUEUE WAIT FAIL: the bench does not build)
	@start=$$(date +%s); timeout $(QUEUE_WAIT_TIMEOUT) $(FRAMES_DIR)/queue_wait/obj/queue_wait +seed=$(QUEUE_WAIT_SEED) \
	  > $(FRAMES_DIR)/queue_wait/run.log 2>&1; \
	  code=$$?; seconds=$$(( $$(date +%s) - start )); log=$(FRAMES_DIR)/queue_wait/run.log; \
	  grep '^ERROR\|^seed\|^crossing' $$log | head -24; \
	  verdict=$$(grep -h '^QUEUE WAIT \(PASS\|FAIL\)' $$log || echo 'QUEUE WAIT FAIL (no verdict)'); \
	  echo "$$verdict, exit $$code, $$seconds s"; [ $$code -eq 0 ] && echo "$$verdict" | grep -q PASS

# BAD CASES
# Each bench runs on a copy of the RTL with its change from tests/cases/frames/ applied, and its target passes
# only when every run of the bench ends in its own verdict with at least one FAIL. A change that no longer
# applies, a failed build, a crash or a time-out fails the target.

# $(1) bench target, $(2) change, $(3) verdict name, $(4) more variables for the bench target
define frames_bad
	@folder=$(FRAMES_DIR)/bad/$(2); \
	rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	patch -s -f -p0 -d $$folder < tests/cases/frames/$(2).diff > $$folder/patch.log 2>&1 \
	  || { cat $$folder/patch.log; echo "$(2): change does not apply"; exit 1; }; \
	$(MAKE) --no-print-directory $(1) FRAMES_RTL=$$folder/rtl FRAMES_DIR=$$folder $(4) > $$folder/make.log 2>&1; \
	grep -v '^verilator \|^make' $$folder/make.log; \
	verdicts=$$(grep '^$(3) .*, exit [0-9]*, [0-9]* s$$' $$folder/make.log); \
	if [ -z "$$verdicts" ]; then echo "$(2): the bench gave no verdict"; exit 1; fi; \
	if echo "$$verdicts" | grep -qv ' \(PASS\|FAIL ([0-9]* errors)\), exit 0, '; then \
	  echo "$(2): a run ended without its verdict"; exit 1; fi; \
	echo "$$verdicts" | grep -q ' FAIL ([0-9]* errors), exit 0, ' \
	  || { echo "$(2): the bench did not fail"; exit 1; }; \
	echo "$(2): fails as it should"
endef

# The header queue entries cleared by the clk_adc reset again
adc-reset-race-bad: $(GATING_DIR)/cells.v
	$(call frames_bad,adc-reset-race,entry_reset,ADC RESET RACE)

# The fill timer back at n >> 3 cycles a frame
dropout-limit-bad: $(GATING_DIR)/cells.v
	$(call frames_bad,dropout-limit,fill_eighth,DROPOUT)

# Rule 1 taking d = 1 after a fill numbered 117,187 at any count of fills. Only the runs past the bound can see
# it, and the lag run must fail.
dropout-limit-bound-bad: $(GATING_DIR)/cells.v
	$(call frames_bad,dropout-limit,no_fill_bound,DROPOUT,DROPOUT_RUNS="fast-117188-lag slow-117187-4608")
	@grep -q '^DROPOUT fast-117188-lag FAIL ([0-9]* errors), exit 0, ' $(FRAMES_DIR)/bad/no_fill_bound/make.log \
	  || { echo "no_fill_bound: the lag run did not fail"; exit 1; }

# The early bound without its 7 n >> 6 term, a header early up to 1024 n - 4 cycles after the last one. Frame 0
# after the 4,500 fills then counts as early at the fast extreme and is dropped as late, so the fast run must fail.
# The slow run stays clear of the bound.
dropout-limit-slack-bad: $(GATING_DIR)/cells.v
	$(call frames_bad,dropout-limit,no_early_slack,DROPOUT,DROPOUT_RUNS="fast-117188-last slow-117188-last")
	@grep -q '^DROPOUT fast-117188-last FAIL ([0-9]* errors), exit 0, ' $(FRAMES_DIR)/bad/no_early_slack/make.log \
	  || { echo "no_early_slack: the fast run did not fail"; exit 1; }

# Each entry's wait counted only at the head of the queue. The headers behind the head must fail.
queue-wait-bad: $(GATING_DIR)/cells.v
	$(call frames_bad,queue-wait,wait_at_head,QUEUE WAIT)
	@grep -q '^ERROR.* at its take, not .* as counted from its push$$' $(FRAMES_DIR)/bad/wait_at_head/make.log \
	  || { echo "wait_at_head: no header behind the head failed"; exit 1; }

IVERILOG ?= iverilog
YOSYS ?= yosys
VVP ?= vvp
SIM_DIR := build/sims
SIM_TIMEOUT ?= 900
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_SOURCES := $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v
SRAM_SOURCES := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_RTL ?= rtl
PACKAGE_SOURCES = $(SIM_RTL)/drfe_pkg.sv $(filter-out $(SIM_RTL)/drfe_pkg.sv,$(wildcard $(SIM_RTL)/*_pkg.sv))

# The kit's cell models carry specify paths that Icarus does not support; their warnings are dropped.
SIM_COMPILE_FILTER := grep -v 'sorry: ifnone with an edge-sensitive path'

# A case file holds plusargs, one a line, after comment lines starting with a hash.
COMMENT_MARK := \#
case_arguments = $(if $(1),$$(grep -v '^$(COMMENT_MARK)' $(1)))

.PHONY: sim-clock-controller sim-four-state

sims:
	@status=0; \
	$(MAKE) --no-print-directory sim-clock-controller || status=1; \
	$(MAKE) --no-print-directory sim-four-state || status=1; \
	exit $$status

# CLOCK CONTROLLER
CLOCK_CONTROLLER_SOURCE ?= $(SIM_RTL)/drfe_clock_controller.sv
CLOCK_CONTROLLER_CASE ?=
CLOCK_CONTROLLER_PERIOD_clk_dsp := 8.333
CLOCK_CONTROLLER_PERIOD_clk_adc := 8.332
CLOCK_CONTROLLER_ACTIVE_SYNC_clk_dsp := 0
CLOCK_CONTROLLER_ACTIVE_SYNC_clk_adc := 1

sim-clock-controller:
	@$(MAKE) --no-print-directory -k sim-clock-controller-clk_dsp sim-clock-controller-clk_adc

sim-clock-controller-%:
	@mkdir -p $(SIM_DIR)
	$(IVERILOG) -g2012 -s clock_controller_tb -o $(SIM_DIR)/clock_controller_$*.vvp \
	  -P'clock_controller_tb.DOMAIN="$*"' -Pclock_controller_tb.PERIOD_NS=$(CLOCK_CONTROLLER_PERIOD_$*) \
	  -Pclock_controller_tb.ACTIVE_SYNC=$(CLOCK_CONTROLLER_ACTIVE_SYNC_$*) \
	  tests/clock_controller_tb.sv $(CLOCK_CONTROLLER_SOURCE) $(PACKAGE_SOURCES) -y $(SIM_RTL) -Y .sv $(CELL_SOURCES) \
	  2> $(SIM_DIR)/clock_controller_$*.compile.log; \
	  status=$$?; $(SIM_COMPILE_FILTER) $(SIM_DIR)/clock_controller_$*.compile.log; exit $$status
	@timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_DIR)/clock_controller_$*.vvp $(call case_arguments,$(CLOCK_CONTROLLER_CASE)) \
	  > $(SIM_DIR)/clock_controller_$*.log 2>&1; \
	  status=$$?; tail -n 45 $(SIM_DIR)/clock_controller_$*.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(SIM_DIR)/clock_controller_$*.log

# FOUR-STATE RESET
# Icarus cannot elaborate parts of the RTL (constant functions that index packed arrays, enum
# conditionals), so the run simulates the Verilog that Yosys writes after read_slang and proc.
# That copy keeps every register unset at the start, and its multiplexers pass X on an unknown select.
FOUR_STATE_CASE ?=
SIM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
RTL_SOURCES = $(filter-out %_pkg.sv,$(wildcard $(SIM_RTL)/*.sv))

sim-four-state:
	@mkdir -p $(SIM_DIR)
	$(YOSYS) -q -l $(SIM_DIR)/drfe_rtl.yosys.log -p "read_liberty -lib $(SIM_LIBERTY); \
	  read_slang $(PACKAGE_SOURCES) $(RTL_SOURCES) --top drfe; proc; write_verilog -noattr $(SIM_DIR)/drfe_rtl.v"
	$(IVERILOG) -g2012 -DFUNCTIONAL -s four_state_tb -o $(SIM_DIR)/four_state.vvp \
	  tests/four_state_tb.sv $(SIM_DIR)/drfe_rtl.v -y $(SRAM_MODELS) -Y .v $(SRAM_SOURCES) $(CELL_SOURCES) \
	  2> $(SIM_DIR)/four_state.compile.log; \
	  status=$$?; $(SIM_COMPILE_FILTER) $(SIM_DIR)/four_state.compile.log; exit $$status
	@timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_DIR)/four_state.vvp $(call case_arguments,$(FOUR_STATE_CASE)) \
	  > $(SIM_DIR)/four_state.log 2>&1; \
	  status=$$?; tail -n 45 $(SIM_DIR)/four_state.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(SIM_DIR)/four_state.log

DRFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export DESIGN_NAME = drfe
export PLATFORM = ihp-sg13g2

# DESIGN
export VERILOG_FILES ?= $(sort $(wildcard $(DRFE_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(DRFE_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# SYNTHESIS
# ABC's area script maps for delay and gives faster logic on this kit than the default script. The synthesis
# script is the flow's own, since ORFS infers no clock gates; ABC's buffers are removed at the floorplan.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(DRFE_ROOT)/flow/synth.tcl

# An enable shared by fewer registers keeps its multiplexers, which cost less than a gate and a tree branch.
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_REGISTERS = 4

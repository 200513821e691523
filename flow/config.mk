# Baselard-PCP synthesis settings

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build/flow

# Design
export DESIGN_NAME = baselard_pcp
export DESIGN_NICKNAME = baselard_pcp
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/baselard_pcp_func.sdc

# SRAM macro
# The flow reads run-time copies of the kit's views: the Liberty without its 0.04 ns pin slew limit,
# which stops repair at the slow corner, and the LEF with a gate area on each input for antenna repair.
export ADDITIONAL_LEFS = $(BUILD_ROOT)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(BUILD_ROOT)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Synthesis
# ABC maps for area with its own delay script; the stock adder map and the in-synth ABC pass make
# the pipeline slower at this size.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12121

# Threads
export NUM_CORES = 6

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

# Synthesis hierarchy
# Only the modules named below keep their hierarchy: every unit of the top, the synchronizers, clock
# gates and SRAM wrappers, which the scan, clock tree and floorplan scripts and the constraints find
# by module or path, the white pixels and chroma lanes, whose register copies would otherwise be
# merged, and the curve tables. The size limit lies far above any module's estimate, so every other
# module is flattened into its parent, and the constant columns of the carry-save trees reach the
# registers and adders after them. Synthesis stops on a name that no longer exists.
export SYNTH_MINIMUM_KEEP_SIZE = 1000000

KEEP_UNITS = \
	pcp_reset_sync$$baselard_pcp.u_reset_core \
	pcp_reset_sync$$baselard_pcp.u_reset_cfg \
	pcp_reset_sync$$baselard_pcp.u_reset_rx \
	pcp_reset_sync$$baselard_pcp.u_reset_tx \
	pcp_clock_divider$$baselard_pcp.u_clock_divider \
	pcp_lock_filter$$baselard_pcp.u_lock_filter \
	pcp_standby_ctrl$$baselard_pcp.u_standby \
	pcp_axi_slave$$baselard_pcp.u_axi \
	pcp_host_bridge$$baselard_pcp.u_bridge \
	pcp_input_fifo$$baselard_pcp.u_input_fifo \
	pcp_perf_counters$$baselard_pcp.u_perf \
	pcp_frame_ctrl$$baselard_pcp.u_frame_ctrl \
	pcp_degamma$$baselard_pcp.u_degamma \
	pcp_white_extract$$baselard_pcp.u_white \
	pcp_demura_fetch$$baselard_pcp.u_demura \
	pcp_compensate$$baselard_pcp.u_compensate \
	pcp_stress_accum$$baselard_pcp.u_stress \
	pcp_peak_limiter$$baselard_pcp.u_peak \
	pcp_regamma$$baselard_pcp.u_regamma \
	pcp_output_fifo$$baselard_pcp.u_output_fifo
KEEP_SYNCHRONIZERS = \
	$(foreach bit,0 1 2 3 4,$(foreach side,rd wr,pcp_sync_bit$$baselard_pcp.u_input_fifo.g_$(side)_sync[$(bit)].u_sync)) \
	$(foreach bit,0 1 2 3 4 5,$(foreach side,rd wr,pcp_sync_bit$$baselard_pcp.u_output_fifo.g_$(side)_sync[$(bit)].u_sync)) \
	pcp_sync_bit$$baselard_pcp.u_input_fifo.u_ovf_sync \
	pcp_sync_bit$$baselard_pcp.u_output_fifo.u_ack_sync \
	pcp_sync_bit$$baselard_pcp.u_output_fifo.u_req_sync \
	pcp_sync_bit$$baselard_pcp.u_lock_filter.u_lock_sync \
	pcp_sync_bit$$baselard_pcp.u_standby.u_request_sync
# Keep each curve table's write logic its own
# Flattened, the tables of one unit shared their write enables and write-data terms field by field,
# so the placer gathered each field of every colour in one place, and every evaluator drew its knots
# from all of them across 900 um of the band, which overflowed under the degamma tables. Each table
# then pays its own enable gates, about 4,000 cells in all.
KEEP_TABLES = \
	$(foreach colour,0 1 2,pcp_curve_table$$baselard_pcp.u_degamma.g_colour[$(colour)].u_table) \
	$(foreach colour,0 1 2 3,pcp_curve_table$$baselard_pcp.u_regamma.g_colour[$(colour)].u_table)
KEEP_CLOCK_GATES = \
	$(foreach colour,0 1 2,pcp_clock_gate$$baselard_pcp.u_degamma.g_colour[$(colour)].u_table.u_gate) \
	$(foreach colour,0 1 2 3,pcp_clock_gate$$baselard_pcp.u_regamma.g_colour[$(colour)].u_table.u_gate)
KEEP_SRAMS = \
	$(foreach sram,aging_gain demura_gain_even demura_gain_odd demura_offset_even demura_offset_odd,pcp_sram_512x32$$baselard_pcp.u_demura.u_$(sram)) \
	$(foreach colour,r g b w,pcp_sram_512x32$$baselard_pcp.u_stress.u_aging_$(colour))
KEEP_COPIES = \
	$(foreach pixel,0 1,pcp_white_pixel$$baselard_pcp.u_white.g_pixel[$(pixel)].u_pixel) \
	$(foreach pixel,0 1,$(foreach colour,0 1 2,pcp_chroma_lane$$baselard_pcp.u_white.g_pixel[$(pixel)].u_pixel.g_chroma[$(colour)].u_lane))
export SYNTH_KEEP_MODULES = $(KEEP_UNITS) $(KEEP_SYNCHRONIZERS) $(KEEP_TABLES) $(KEEP_CLOCK_GATES) $(KEEP_SRAMS) $(KEEP_COPIES)

# Threads
export NUM_CORES = 6

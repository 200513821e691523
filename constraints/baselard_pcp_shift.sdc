# Baselard-PCP scan shift mode

source /opt/signoff/sdc.tcl

# Hold the test mode
# Scan runs with the clock divider and the reset synchronizers bypassed. scan_en stays free, so
# that capture paths are timed on clk_test as well as shift paths.
set_case_analysis 1 [get_ports test_mode]

# clk_test
# The chip's test clock drives clk_core, clk_rx and clk_tx alike, so one clock with three sources
# times every path between the former domains.
create_clock -name clk_test -period 50.0 [get_ports {clk_core clk_rx clk_tx}]
set_clock_uncertainty -setup 1.5 [get_clocks clk_test]
set_clock_uncertainty -hold 0.050 [get_clocks clk_test]

# Forwarded clock
set clock_mux [get_cells -hierarchical *u_clock_mux]
set clock_mux_out [get_pins -of_objects $clock_mux -filter "direction == output"]
# Forward clk_test on the clk_cfg port, since the divider is bypassed and the port still feeds
# the AXI4-Lite master.
create_generated_clock -name clk_cfg_port -source $clock_mux_out -master_clock clk_test -divide_by 1 [get_ports clk_cfg]

# Derate for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs
# The macro has only a typical view, so its arcs carry 10% instead of 5%.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Limit slew
# The SRAM's own 0.04 ns pin limit is met by no cell, so the design limit binds its inputs.
set_max_transition 1.0 [current_design]

# Set neighbor drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Scan and data ports
# The tester drives every input and samples every output on clk_test, within half a period.
set test_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports test_mode]]
set test_outputs [lsearch -all -inline -not -exact [all_outputs] [get_ports clk_cfg]]
set test_outside [at_mean_arrival clk_test]
set_input_delay {*}$test_outside -max 25.0 $test_inputs
set_input_delay {*}$test_outside -min 0.0 $test_inputs
set_output_delay {*}$test_outside -max 25.0 $test_outputs
set_output_delay {*}$test_outside -min 0.0 $test_outputs

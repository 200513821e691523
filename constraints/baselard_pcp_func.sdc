# Baselard-PCP functional mode

source /opt/signoff/sdc.tcl

# Hold the mode's static inputs
# The placement flow sets flow_free_test_inputs to leave them free, so that repair also buffers
# the test bypass nets and the shift paths, which sign-off times in the shift mode.
if {![info exists ::flow_free_test_inputs]} {
    # Keep scan and the test bypasses off in the functional mode
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# clk_core
create_clock -name clk_core -period 12.121 [get_ports clk_core]
set_clock_uncertainty -setup 0.364 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_cfg
set clock_mux [get_cells -hierarchical *u_clock_mux]
set clock_mux_out [get_pins -of_objects $clock_mux -filter "direction == output"]
# Create the divided clock on the bypass mux after the divider flop, since the tree builder fails
# on a generated clock at the flop's own output.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $clock_mux_out
set_clock_uncertainty -setup 0.728 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

# Create the forwarded clk_cfg
# The port carries clk_cfg to the AXI4-Lite master, so the chip level times its data from this pin.
create_generated_clock -name clk_cfg_port -source $clock_mux_out -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg]

# clk_rx
create_clock -name clk_rx -period 13.468 [get_ports clk_rx]
set_clock_uncertainty -setup 0.405 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_rx]

# clk_tx
create_clock -name clk_tx -period 12.5 [get_ports clk_tx]
set_clock_uncertainty -setup 0.375 [get_clocks clk_tx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_tx]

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

# Input pixels
set rx_inputs [get_ports {rx_pixel0[*] rx_pixel1[*] rx_de rx_hs rx_vs}]
set rx_outside [at_mean_arrival clk_rx]
set_input_delay {*}$rx_outside -max 6.0 $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs

# Output pixels
set tx_outputs [get_ports {tx_pixel0[*] tx_pixel1[*] tx_valid tx_sof tx_eol}]
set tx_outside [at_mean_arrival clk_tx]
set_output_delay {*}$tx_outside -max 6.0 $tx_outputs
set_output_delay {*}$tx_outside -min 0.0 $tx_outputs
set_input_delay {*}$tx_outside -max 5.0 [get_ports tx_ready]
set_input_delay {*}$tx_outside -min 0.0 [get_ports tx_ready]

# Standby handshake
# The chip's clock controller samples stby_ack on clk_core, and its budget is taken as half a period.
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -max 6.0 [get_ports stby_ack]
set_output_delay {*}$core_outside -min 0.0 [get_ports stby_ack]

# AXI4-Lite and interrupt
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid cfg_irq}]
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max 12.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 12.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Bound the receiver crossings
# clk_rx is asynchronous to clk_core, and each crossing goes through a synchronizer or a Gray-coded
# pointer, so its delay is held to the faster period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core] 12.121
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx] 12.121
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Bound the transmitter crossings
# clk_tx is asynchronous to clk_core and is crossed the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx] 12.121
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core] 12.121
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# Bound the asynchronous inputs
# rx_lock and stby_req enter through synchronizers and rst_n clears the reset synchronizers, all
# without a clock, so each is held to one core period and has no hold check.
set async_inputs [get_ports {rx_lock stby_req rst_n}]
set_input_delay -clock clk_core 0.0 $async_inputs
set_max_delay -ignore_clock_latency -from $async_inputs 12.121
set_false_path -hold -from $async_inputs

# Bound the scan links between asynchronous domains in the flow
# With scan_en free, the chains join clk_rx, clk_cfg, clk_core and clk_tx through lockup latches,
# which the functional mode never uses and the shift mode times on one test clock. The flow holds
# them to one core period and leaves their hold to the lockup latches.
if {[info exists ::flow_free_test_inputs]} {
    foreach {from to} {clk_rx clk_cfg clk_cfg clk_rx clk_tx clk_cfg clk_cfg clk_tx clk_rx clk_tx clk_tx clk_rx} {
        set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] 12.121
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Baselard-PCP scan ports in the functional mode

# Budget the scan ports on clk_core
# The chains are stitched in the flow, so the scan ports reach registers only in the layout. In the
# functional mode the chip holds scan_in and ignores scan_out, and they get stby_ack's half-period
# budget. The flow reads the functional constraints without this file, since scan_en is left free
# there and the shift mode times these ports on clk_test.
set scan_outside [at_mean_arrival clk_core]
set_input_delay {*}$scan_outside -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# Bound the scan link from clk_rx to clk_cfg
# One chain passes from a clk_rx flop to a clk_cfg flop's scan input through a lockup latch. In the
# functional mode scan_en holds every scan flop on its data input, so the link carries nothing,
# and like the other crossings between asynchronous clocks it is held to one core period without
# a hold check. The shift mode times it on the one test clock. The flow reads the same bound from
# the functional constraints, where scan_en is left free.
set_max_delay -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_cfg] 12.121
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_cfg]

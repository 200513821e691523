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

# Baselard-PCP global routing

set ::clock_tree_built 1
set input_db 4_cts.odb
source $env(PROJECT_ROOT)/flow/scripts/setup.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $env(BUILD)/reports

# Route signals and clocks on met1 to met4
# met5 carries only the grid, which is the block's supply pins.
set_routing_layers -signal met1-met4 -clock met3-met4

# Leave room on the lower layers
# Pin access crowds met1 and met2, so the router plans with part of them held back. With 25% and 20%
# held back the global route put a quarter of its overflow where the detailed router later failed,
# and with 45% and 35% it put its largest counts on exactly those squares.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Route globally
# Any overflow left after the congestion iterations stands in the log and in
# reports/congestion.rpt, and the stage goes on so that the layout's figures are measured. Fifteen
# iterations took the screened placement from 13,847 overflow units after five to 9,991, and on an
# earlier placement 50 iterations had ended worse than five.
set start [clock seconds]
global_route -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $env(BUILD)/reports/congestion.rpt -verbose
puts "\[stage\] global route in [expr {[clock seconds] - $start}] s"

# Report the routed estimate
# Slew, capacitance and timing are not repaired here. On the screened placement repair_design had not
# ended its first pass after 50 minutes, nor repair_timing its first after 15, with the guides
# rerouted incrementally after each change, so the tree stage repairs on the placement estimate and
# the timing ECO on sign-off's parasitics of the routed layout.
estimate_parasitics -global_routing
puts "\[stage\] routed estimate: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns, [sta::max_slew_violation_count] slew violations"

# Leave antennas to the routing stage
# On the screened placement the first round of repair_antennas on the guides put in 4,585 diodes,
# and its incremental reroute of 6,146 nets had not ended after 18 minutes, so the routing stage
# repairs antennas on the routed wires.

# Report timing and congestion at global route
estimate_parasitics -global_routing
report_design_area
puts "\[stage\] at global route: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
write_db $env(BUILD)/5_1_grt.odb
puts "\[stage\] wrote 5_1_grt.odb, congestion in reports/congestion.rpt"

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
# Pin access crowds met1 and met2, so the router plans with part of them held back.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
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

# Repair slew and capacitance on the routed estimate
# Repairs move and add cells, so each one is legalized and its nets rerouted incrementally.
estimate_parasitics -global_routing
puts "\[stage\] before repair: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $env(BUILD)/reports/congestion_repair_design.rpt
puts "\[stage\] design repair in [expr {[clock seconds] - $start}] s"

# Repair setup, then hold
set start [clock seconds]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $env(BUILD)/reports/congestion_repair_timing.rpt
puts "\[stage\] timing repair in [expr {[clock seconds] - $start}] s"

# Repair antennas on the guides
# Diodes go into free sites before detailed routing, so the router settles their wires with the
# rest. The margin of 30% covers the guides' spread against the routed wires.
set start [clock seconds]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $env(BUILD)/reports/grt_antenna.rpt
puts "\[stage\] antenna repair in [expr {[clock seconds] - $start}] s"

# Report timing and congestion at global route
estimate_parasitics -global_routing
report_design_area
puts "\[stage\] at global route: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
write_db $env(BUILD)/5_1_grt.odb
puts "\[stage\] wrote 5_1_grt.odb, congestion in reports/congestion.rpt"

# Baselard-PCP routing repair

set ::clock_tree_built 1
set input_db 6_final.odb
source $env(PROJECT_ROOT)/flow/scripts/setup.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $env(BUILD)/reports
set_routing_layers -signal met1-met4 -clock met3-met4

# Count the router's violations
proc route_violations {path} {
    set report [open $path]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

# Go on routing from the first pass
# The first pass stops after six iterations. The router here starts from its wires and works on
# the violations left, with the fill taken out and put back afterwards.
remove_fillers
set route_args [list -droute_end_iter 20 \
    -output_drc $env(BUILD)/reports/repair_route_drc.rpt -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
set violations [route_violations $env(BUILD)/reports/repair_route_drc.rpt]
puts "\[stage\] detailed route in [expr {[clock seconds] - $start}] s, $violations routing violations left"

# Check antennas on the routed wires
# Diodes inserted here by repair_antennas (3,590 for 1,034 nets) were legalized by moving the cells
# round them, and the reroute that followed began with 55,004 violations, so antenna repair is
# left to a later ECO that places diodes in free sites only. The violations stand in the report.
check_antennas -report_file $env(BUILD)/reports/repair_antenna.rpt

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Write the repaired design
write_db $env(BUILD)/6_2_route.odb
write_def $env(BUILD)/6_2_route.def
puts "\[stage\] wrote 6_2_route.odb and 6_2_route.def"

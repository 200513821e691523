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
# The first pass stops after ten iterations. The router here starts from its wires and works on
# the violations left, with the fill taken out and put back afterwards. It stops after five
# iterations (about 70 minutes on the fourth run's layout, where iterations 11 to 15 took 1,076 to
# 323 violations): the timing ECO's routing step routes the whole layout again for its changed
# nets, and on the fourth run it took 140 violations and 3,828 rerouted nets to 24 in twenty
# iterations (runs/eco.rst), so further iterations here buy little.
remove_fillers
set route_args [list -droute_end_iter 5 \
    -output_drc $env(BUILD)/reports/repair_route_drc.rpt -verbose 1]
# Reroute nets whose pins lost their access
# A second router pass on routed wires can stop with DRT-1231 when a pin has no access point left
# (on commit abd529c a reset pin of a degamma table flop, in the seventh iteration). The pin's net
# then loses its wires and the pass runs again. The router names the pin only in its log, so the
# stage's log is read for it, and the pins found are kept in a file named after the routing
# stage's stamp, so that a rerun of this stage on the same routed database clears those nets before
# it starts.
set route_stamp "unstamped"
if {[file exists $env(BUILD)/stamps/route]} {
    set stamp_file [open $env(BUILD)/stamps/route]
    set route_stamp [string trim [read $stamp_file]]
    close $stamp_file
}
set failures_path $env(BUILD)/reports/route_access_failures_$route_stamp.txt
proc clear_failed_nets {path} {
    set block [ord::get_db_block]
    if {![file exists $path]} {
        return 0
    }
    set cleared 0
    set failures [open $path]
    foreach pin_name [split [string trim [read $failures]] "\n"] {
        set separator [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
        if {$inst eq "NULL"} {
            error "no cell for the pin $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    close $failures
    return $cleared
}
puts "\[stage\] [clear_failed_nets $failures_path] nets cleared for pins without access points"
set start [clock seconds]
set attempts 0
while {[catch {detailed_route {*}$route_args} message]} {
    set log_path $env(BUILD)/logs/repair.log
    set pin_names {}
    if {[file exists $log_path]} {
        set log [open $log_path]
        set pin_names [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
        close $log
    }
    if {[incr attempts] > 3 || [llength $pin_names] == 0} {
        error $message
    }
    set failures [open $failures_path a]
    foreach {line pin_name} $pin_names {
        puts $failures $pin_name
    }
    close $failures
    puts "\[stage\] router stopped ($message), [clear_failed_nets $failures_path] nets cleared, routing again"
}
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

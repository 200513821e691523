# Baselard-PCP timing ECO, routing
#
# Routes what the repair steps changed (eco_repair.tcl), repairs antennas with diodes in free
# sites only, and fills the rows. Nets whose pins changed, or that touch a new, resized or moved
# cell, lose their wires and are routed again, first globally and then in detail; every other
# wire stays as routed.

set eco_dir $env(BUILD)/eco
set_thread_count $env(ROUTE_CORES)
read_db $eco_dir/7_3_shift.odb
set block [ord::get_db_block]
source $env(PROJECT_ROOT)/flow/scripts/eco_record.tcl
file mkdir $env(BUILD)/reports
set_routing_layers -signal met1-met4 -clock met3-met4

# Route the changed nets on the capacity that the routed wires leave
# The global router counts every routed wire against its capacity, so the layer adjustments of the
# global-route stage, which hold room back for pin access and for wires not yet laid, would count
# the routed design twice. With them, the changed nets of commit 6281eec's ECO (4,090) found 9,983
# overflow units, 4,101 of them on edges with no capacity left, and the detailed router was at
# 2,006 violations after 14 iterations (runs/eco.rst); with none, the same nets found 2,379.
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
remove_fillers

# Count the router's violations
proc route_violations {path} {
    set report [open $path]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

# Take the wires off the given nets
proc unroute_nets {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Count the signal nets that have two pins or more and no wire
proc open_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
            [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Route the changed nets
# Their wires come off, and the global router routes them alone (grt::add_net_to_route), on the
# capacity that the routed wires leave; every other net keeps its wires and the guides that it was
# routed in. An incremental global route (global_route -start_incremental and -end_incremental
# round the edits) in a session that reads its database from a file rerouted nothing: on the
# fourth run's ECO 1,037 new nets stayed open, which only sign-off's routing check showed, and the
# nets whose wires came off were routed along their old guides, towards loads that had moved
# (runs/eco.rst); a scratch session on the routing stage's guides showed why, since the end of the
# incremental route found no net to route after a cell of a new net had moved. A full global route
# gave every net new guides, and the detailed router, whose unchanged nets then lay outside their
# guides, was at 1,900 violations after 15 iterations and two and a half hours (runs/eco.rst).
lassign [eco_changes [eco_read_record $eco_dir/routed_record.txt]] changed dirty
unroute_nets $dirty
set to_route [dict create]
foreach net $dirty {
    dict set to_route [$net getName] $net
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [$net getWire] eq "NULL"} {
        dict set to_route [$net getName] $net
    }
}
foreach net [dict values $to_route] {
    grt::add_net_to_route $net
}
puts "\[stage\] [dict size $changed] new, resized or moved cells, [llength $dirty] nets to route again,\
    [dict size $to_route] nets given to the global router"
global_route -congestion_iterations 15 -allow_congestion -verbose \
    -congestion_report_file $env(BUILD)/reports/eco_congestion.rpt
puts "\[stage\] [open_nets] nets without wires before detailed routing"
# The router stops after iteration 9. In the release run, with the changed nets routed alone, its
# counts fell from 59,567 after iteration 0 to 1,350 after iteration 9 in about 43 minutes on 14
# threads, and iteration 10 had not ended after 15 more (runs/eco.rst), as the full global route's
# later iterations had taken 13 to 32 minutes each near 2,000 violations. The violations left are
# listed by sign-off's routing check.
set route_args [list -droute_end_iter 9 -output_drc $env(BUILD)/reports/eco_route_drc.rpt -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
puts "\[stage\] detailed route in [expr {[clock seconds] - $start}] s,\
    [route_violations $env(BUILD)/reports/eco_route_drc.rpt] routing violations left, [open_nets] nets without wires"

# Keep the routed database before the antenna repair
write_db $eco_dir/7_4_routed.odb

# Repair antennas
# repair_antennas on the routed layout, as the flow's own detailed-routing script runs it: it adds
# diodes and gives the changed nets new guides, and the router then routes them again. On the fourth
# run's layout 1,333 nets broke the rule after the ECO's route, 3,420 diodes went in on 1,506 nets,
# and the router's first iteration after them read 146,304 violations, the same as when this script
# took those nets' wires off itself; its iterations then ran 20 minutes each at about 30,000 to
# 40,000 violations on 8 threads, and neither run was let finish (runs/eco.rst). Every cell is
# locked while the diodes go in, so that each diode takes a free site and nothing else moves, and
# the diodes alone are then legalized off the tie cells' padding. A rerouted net can break the rule
# again, so the repair goes round up to three times while the count falls. It runs only on a
# residue of at most 100 nets: above that, the reroute after the diodes is the one that did not
# converge in three hours, and the nets stay in the antenna report as a listed miss. Such counts are
# for the guides, before detailed routing: here repair_antennas can't take that way, since it reads
# wires, not guides, as soon as any net in the design has wires, so the nets that lost theirs are
# not judged before the router has routed them.
set antennas [check_antennas -report_file $env(BUILD)/reports/eco_antenna_before.rpt]
puts "\[stage\] $antennas nets break the antenna rule after rerouting"
set antenna_residue 100
if {$antennas > $antenna_residue} {
    puts "\[stage\] antenna repair skipped: $antennas nets is more than the residue of $antenna_residue that a reroute after diodes settles"
}
for {set round 1} {$round <= 3 && $antennas > 0 && $antennas <= $antenna_residue} {incr round} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "\[stage\] antenna round $round: $diodes diodes"
    set start [clock seconds]
    detailed_route {*}$route_args
    puts "\[stage\] antenna round $round: detailed route in [expr {[clock seconds] - $start}] s,\
        [route_violations $env(BUILD)/reports/eco_route_drc.rpt] routing violations left, [open_nets] nets without wires"
    set before $antennas
    set antennas [check_antennas -report_file $env(BUILD)/reports/eco_antenna_$round.rpt]
    puts "\[stage\] antenna round $round: $antennas nets break the antenna rule"
    if {$diodes == 0 || $antennas >= $before} {
        break
    }
}
set antennas [check_antennas -report_file $env(BUILD)/reports/eco_antenna.rpt]
puts "\[stage\] $antennas nets break the antenna rule"

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $env(BUILD)/7_eco.odb
write_def $env(BUILD)/7_eco.def
puts "\[stage\] wrote 7_eco.odb and 7_eco.def"

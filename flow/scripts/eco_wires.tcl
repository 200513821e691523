# Baselard-PCP timing ECO, long routed wires
#
# Sourced by eco_repair.tcl after repair_design in the steps at the slow corner. On the fourth run's
# routed layout, repair_design on sign-off's parasitics left 185 slew misses over 1 ns at ss
# (3,323 before it). Nearly all are long routed wires whose driver is already the largest of its
# family: the placement's own repeaters (buf_12 and buf_16 wire buffers in the stress unit and the
# aging-gain path) and registers driving the stress lanes, 1.5 to 2.8 ns. repair_design splits a wire
# by its estimated length from the placement, and the routed wire, which detours round congestion,
# is longer than that estimate, so it resizes the driver and stops. One net is a tie cell driving an
# SRAM's csb1 across the macro row (3.5 ns).
#
# Each net with a load over the target gets a buffer between its driver and each cluster of its
# late loads, at the midpoint of the two, so that each half has a quarter of the wire's delay. A tie
# cell is moved beside its loads instead. The new nets have no parasitics in this session; the later
# steps estimate them from the placement, and the routing step routes them.

set wire_slew_target 0.95
set wire_cluster_span 200.0

proc eco_split_long_wires {} {
    global wire_slew_target wire_cluster_span
    sta::worst_slack -max
    set over [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $wire_slew_target} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict lappend over [$net getId] $pin
    }
    set block [ord::get_db_block]
    set buffers 0
    set ties 0
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    dict for {id pins} $over {
        set net [odb::dbNet_getNet $block $id]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set located {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            lappend located [list $x $y $pin]
        }
        if {[string match {*__conb_1} [[$driver_inst getMaster] getName]]} {
            set x [expr {int([tcl::mathfunc::min {*}[lmap item $located {lindex $item 0}]])}]
            set y [expr {int([tcl::mathfunc::min {*}[lmap item $located {lindex $item 1}]])}]
            puts "\[stage\]   [$net getName]: tie cell [$driver_inst getName] moved beside its loads"
            $driver_inst setLocation $x $y
            incr ties
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        foreach cluster [eco_clusters $pins $wire_cluster_span] {
            lassign $cluster x0 y0 x1 y1 members
            set cx [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
            set cy [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
            set bx [expr {($dx + $cx) / 2}]
            set by [expr {($dy + $cy) / 2}]
            set name eco_wire_${::eco_step}_$buffers
            set buffer [odb::dbInst_create $block $master $name]
            set new [odb::dbNet_create $block ${name}_net]
            foreach pin $members {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $new
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $new
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
            puts "\[stage\]   [$net getName]: $name for [llength $members] loads at\
                ([format %.1f [ord::dbu_to_microns $bx]], [format %.1f [ord::dbu_to_microns $by]]) um"
            incr buffers
        }
    }
    puts "\[stage\] long wires: [dict size $over] nets over [format %.2f $wire_slew_target] ns,\
        $buffers buffers added, $ties tie cells moved"
    eco_list_slew_misses 1.0 20
}

# Print the worst pins still over the limit, with their nets' drivers
proc eco_list_slew_misses {limit count} {
    sta::worst_slack -max
    set misses {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            lappend misses [list $slew $pin]
        }
    }
    puts "\[stage\] [llength $misses] pins over [format %.2f $limit] ns"
    foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 [expr {$count - 1}]] {
        lassign $miss slew pin
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" || [$net getFirstOutput] eq "NULL" ? "-" :
            [[[[$net getFirstOutput] getInst] getMaster] getName]}]
        puts "\[stage\]   [format %.3f $slew] [get_full_name $pin] ([get_property $pin direction],\
            net [expr {$net eq "NULL" ? "-" : [$net getName]}] [expr {$net eq "NULL" ? "" : [$net getSigType]}], driver $driver)"
    }
}

# Baselard-PCP timing ECO, clock pin slew
#
# Sourced by eco_repair.tcl in its clock_tt step, with the functional mode and the typical corner
# loaded on sign-off's parasitics of the routed layout. Sign-off limits the slew at every register
# clock pin to 150 ps at tt_025C_1v80, and the routed trees broke it on 1,523 pins (fourth run's
# 6_final): leaf buffers of the clk_core tree, clkbuf_8 with 32 registers, came to 180 to 240 ps;
# the tree builder's mixed groups, clkbuf_4 beside a clkinv_16 balance load, to 210 to 280 ps; and
# clk_tx leaves that span the output FIFO, one of which also reaches the clk_tx reset synchronizer
# a millimetre away (511 ps), are beyond any one driver. The clock gates' CLK pins are not register
# clock pins and stay out of this step: the curve-table gates' source net reads 626 ps there.
#
# Each round finds the clock nets with a sink over the target, and upsizes each one's driver by one
# step of its family. The wires stay as routed, so the extracted parasitics still hold and the
# rounds go on in this session. A net whose driver is already the family's largest is split: each
# cluster of its late sinks gets a driver of its own at the cluster's centre, added in the database
# with its power pins left to the routing step's global_connect. Where the driver is a buffer or an
# inverter, the new driver is a copy of it beside it in the tree, on the same input net, so that the
# moved sinks keep their number of stages; on the fourth run's ECO a clkbuf_16 put after the full
# driver added a stage to part of clk_tx's leaves, whose port registers then spread 0.50011 ns
# against sign-off's 0.5 ns, and its skew rose to 0.978 ns (runs/eco.rst). The original driver
# keeps the sinks of the last cluster when the clusters would take them all. A clock gate's copy
# would be a second latch, so behind a gate the new driver is still a clkbuf_16 after it. A split
# net's wires no longer match the extraction, so it is not judged again in this session; the later
# steps estimate it from the placement, and the routing step routes it.

# Sign-off's limit is 150 ps; the margin allows for the rerouted leaves, whose wire the router may
# lay differently.
set clock_slew_target 0.135
set clock_cluster_span 150.0

# The register clock pins: every CLK pin except those of the clock gates, and the latches' gates
proc clock_sink_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical {*/CLK */GATE */GATE_N}] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match {*__sdlclkp_*} $cell] || [string match {*__dlclkp_*} $cell]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# The next larger master of a cell's family, or "" at the largest
proc clock_upsize_master {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|clkinv|clkinvlp|buf|inv|sdlclkp|dlclkp|clkdlybuf4s50|mux2))_(\d+)$} \
            $master_name -> family size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^${family}_(\\d+)\$" [$master getName] -> other] && $other > $size &&
                ($best eq "" || $other < $best_size)} {
                set best $master
                set best_size $other
            }
        }
    }
    return $best
}

# Halve a cluster across its longer side
# A new buffer for every sink of a net would only add a stage in front of the same wire.
proc clock_halves {cluster} {
    lassign $cluster x0 y0 x1 y1 members
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set located {}
    foreach pin $members {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        lappend located [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
    }
    set located [lsort -real -index $axis $located]
    set half [expr {[llength $located] / 2}]
    set halves {}
    foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] {
        set xs [lmap item $part {lindex $item 0}]
        set ys [lmap item $part {lindex $item 1}]
        lappend halves [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [lmap item $part {lindex $item 2}]]
    }
    return $halves
}

# Move the given sinks of a net onto a new clkbuf_16 at x y (um)
# The netlist is edited in the database, since insert_buffer re-estimates the parasitics that the
# extraction set (EST-0104). The new net has no parasitics in this session. The net takes the
# buffer's name with _net after it: a net and a cell of one name break the Verilog netlist.
proc clock_split {pins x y name} {
    set block [ord::get_db_block]
    set old [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    set new [odb::dbNet_create $block ${name}_net]
    $new setSigType CLOCK
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $new
    }
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $new
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
}

# Move the given sinks of a net onto a copy of its driver at x y (um)
# The copy is of the driver's master, with its inputs on the driver's input nets, so that it stands
# beside the driver at the same depth of the tree. The new net takes the copy's name with _net.
proc clock_clone {pins driver x y name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set new [odb::dbNet_create $block ${name}_net]
    $new setSigType CLOCK
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $new
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $new
        }
    }
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
}

# Whether a split net's driver may be copied: a buffer or an inverter, not a clock gate
proc clock_copyable {master_name} {
    return [regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv)_\d+$} $master_name]
}

# Whether a clock net also drives a stage of the tree, a clock buffer, besides its registers
# On such an inner net the registers sit one stage above the tree's leaves, and their wire made up
# the missing stage: a copy of the driver beside it on the run of 39d6543 took clk_cfg's one such
# register, u_axi/cfg_rresp[1], 0.63 ns ahead of the other 255 and clk_cfg's skew to 0.695 ns at
# ss. There the new driver goes after the original one, at the depth of the leaves' buffers.
proc drives_tree_stage {net} {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        if {[string match {*__clkbuf_*} [get_property [$pin instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

proc repair_clock_pin_slew {} {
    global clock_slew_target clock_cluster_span
    set sinks [clock_sink_pins]
    set split_nets [dict create]
    set upsized 0
    set split 0
    for {set round 0} {$round < 6} {incr round} {
        sta::worst_slack -max
        set over [dict create]
        set count 0
        set worst 0.0
        foreach pin $sinks {
            set slew [get_property $pin slew_max]
            if {$slew > $clock_slew_target} {
                set net [get_full_name [get_nets -of_objects $pin]]
                dict lappend over $net $pin
                incr count
                set worst [expr {max($worst, $slew)}]
            }
        }
        puts "\[stage\] clock pin slew round $round: $count sink pins over [format %.3f $clock_slew_target] ns\
            on [dict size $over] nets (worst [format %.3f $worst] ns, split nets not judged)"
        set changed 0
        dict for {net pins} $over {
            if {[dict exists $split_nets $net]} {
                continue
            }
            set driver_pin [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
            if {$driver_pin eq ""} {
                continue
            }
            set driver [sta::sta_to_db_inst [$driver_pin instance]]
            set bigger [clock_upsize_master [[$driver getMaster] getName]]
            if {$bigger ne ""} {
                puts "\[stage\]   [$driver getName]: [[$driver getMaster] getName] to [$bigger getName]\
                    ([llength $pins] sinks over on $net)"
                $driver swapMaster $bigger
                incr upsized
                incr changed
                continue
            }
            set clusters [eco_clusters $pins $clock_cluster_span]
            set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
            if {[llength $clusters] == 1 && [llength $pins] == $loads} {
                set clusters [clock_halves [lindex $clusters 0]]
            }
            set copy [expr {[clock_copyable [[$driver getMaster] getName]] && ![drives_tree_stage $net]}]
            if {$copy && [llength $pins] == $loads} {
                # The original driver keeps the last cluster
                set clusters [lrange $clusters 0 end-1]
            }
            foreach cluster $clusters {
                lassign $cluster x0 y0 x1 y1 members
                set name eco_clock_split_$split
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {($y0 + $y1) / 2}]
                if {$copy} {
                    puts "\[stage\]   $net: copy $name of [$driver getName] ([[$driver getMaster] getName])\
                        for [llength $members] sinks at ([format %.1f $x], [format %.1f $y]) um"
                    clock_clone $members $driver $x $y $name
                } else {
                    puts "\[stage\]   $net: clkbuf_16 $name after [$driver getName] for [llength $members]\
                        sinks at ([format %.1f $x], [format %.1f $y]) um"
                    clock_split $members $x $y $name
                }
                dict set split_nets $net 1
                dict set split_nets $name 1
                incr split
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
    }
    puts "\[stage\] clock pin slew: $upsized drivers upsized, $split split buffers added"
    strengthen_copy_inputs
}

# Strengthen the drivers ahead of the copies
# A copy hangs on its driver's input net, and where that net comes from a clkbuf_2 of a balance
# chain, the chain's last stage drove four clkbuf_16 inputs with 1.18 ns of slew at ss and put 1 ns
# on a curve table's leaf (run of 0c1dc08). Such a driver becomes a clkbuf_8.
proc strengthen_copy_inputs {} {
    set block [ord::get_db_block]
    set stronger [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    set done [dict create]
    foreach inst [$block getInsts] {
        if {![string match eco_clock_split_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [dict exists $done [$net getName]]} {
            continue
        }
        dict set done [$net getName] 1
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            continue
        }
        set driver [$output getInst]
        if {[regexp {^sky130_fd_sc_hd__clkbuf_[124]$} [[$driver getMaster] getName]]} {
            puts "\[stage\]   [$net getName]: [$driver getName] from [[$driver getMaster] getName] to clkbuf_8"
            $driver swapMaster $stronger
        }
    }
}

# Repeat long clock wires
# The trunk nets from the source buffers and a few group nets carry long wires with no repeater, and
# on the fourth run's layout their far buffer inputs read 1.0 to 1.24 ns of slew at ss after the
# data steps, over the 1 ns limit that sign-off applies to every pin. At tt that is about 0.65 ns,
# so each clock net with a buffer or gate input over the wire target here gets a clkbuf_16 halfway
# between its driver and each cluster of those late inputs, a cluster spanning up to 400 um.
set clock_wire_target 0.55
set clock_wire_span 400.0

proc repeat_clock_wires {} {
    global clock_wire_target clock_wire_span
    sta::worst_slack -max
    set over [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {__(clkbuf|clkinv|sdlclkp|dlclkp|mux2)_} $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "" || [get_property $pin slew_max] <= $clock_wire_target} {
                continue
            }
            dict lappend over [$net getId] $pin
        }
    }
    set block [ord::get_db_block]
    set added 0
    dict for {id pins} $over {
        set net [odb::dbNet_getNet $block $id]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        foreach cluster [eco_clusters $pins $clock_wire_span] {
            lassign $cluster x0 y0 x1 y1 members
            set x [expr {([ord::dbu_to_microns $dx] + ($x0 + $x1) / 2) / 2}]
            set y [expr {([ord::dbu_to_microns $dy] + ($y0 + $y1) / 2) / 2}]
            set name eco_clock_repeater_$added
            puts "\[stage\]   [$net getName]: $name for [llength $members] inputs at\
                ([format %.1f $x], [format %.1f $y]) um"
            clock_split $members $x $y $name
            incr added
        }
    }
    puts "\[stage\] long clock wires: [dict size $over] nets with inputs over\
        [format %.2f $clock_wire_target] ns at tt, $added repeaters added"
}

# Move the roots of register groups to the middle of their input wire
# The tree builder puts the root buffer of a register group, clkbuf_regs_*, at the group, with the
# whole wire from the clock source ahead of it. On the run of 39d6543 clk_cfg's, clkbuf_regs_0_,
# stood 939 um from the divider's source buffer with one buffer as its load: the source buffer
# drove 0.438 pF with 0.667 ns of slew at ss, and clk_cfg's insertion came to 4.620 ns against
# 4.0 ns. A root with one load more than 300 um from its driver moves halfway between the two,
# so that each drives half of the wire.
set group_root_wire 300.0

proc move_group_roots {} {
    global group_root_wire
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_regs_* [$inst getName]]} {
            continue
        }
        set input [$inst findITerm A]
        set output [$inst findITerm X]
        if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set driver [[$input getNet] getFirstOutput]
        if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0 || $driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        lassign [$input getAvgXY] ok ix iy
        lassign [[lindex $loads 0] getAvgXY] ok lx ly
        set wire [ord::dbu_to_microns [expr {abs($ix - $dx) + abs($iy - $dy)}]]
        if {$wire <= $group_root_wire} {
            continue
        }
        set x [expr {($dx + $lx) / 2}]
        set y [expr {($dy + $ly) / 2}]
        puts "\[stage\]   [$inst getName]: [format %.0f $wire] um from [[$driver getInst] getName],\
            moved to ([format %.1f [ord::dbu_to_microns $x]], [format %.1f [ord::dbu_to_microns $y]]) um"
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "\[stage\] register group roots: $moved moved to the middle of their input wire"
}

repair_clock_pin_slew
move_group_roots
repeat_clock_wires

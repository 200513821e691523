# Baselard-PCP scan stitching

# Placement sources this file after the first legalization.
set chain_count 8

# Find the clock domain behind a clock net
# The walk goes back through buffers and clock gates to a clock port, or stops at the divider's
# clock mux, whose output is clk_cfg.
proc clock_domain {net} {
    global domain_of_net
    if {[info exists domain_of_net($net)]} {
        return $domain_of_net($net)
    }
    set domain ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set domain [$bterm getName]
        }
    }
    if {$domain eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match */u_clock_mux [$inst getName]]} {
            set domain clk_cfg
        } else {
            set through [$inst findITerm CLK]
            if {$through eq "NULL"} {
                set through [$inst findITerm A]
            }
            if {$through eq "NULL" || [$through getNet] eq "NULL"} {
                error "clock net [$net getName] comes from [$inst getName], neither a buffer nor a clock gate"
            }
            set domain [clock_domain [$through getNet]]
        }
    }
    set domain_of_net($net) $domain
    return $domain
}

# Find the clock pin of a flop
proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    return $pin
}

# Find or make the net on an output pin
proc output_net {inst pin_name} {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
        $pin connect $net
    }
    return $net
}

# Check whether a cell is a plain buffer
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

# Add a placed cell beside a point
proc add_cell {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Find the net that an input port's loads hang on
# An input that already has its port buffer is used behind the buffer. Otherwise a buffer is added
# at the pin, since every switching port needs one.
proc port_load_net {port_name buffer_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [output_net [[lindex $loads 0] getInst] X]
    }
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [add_cell sky130_fd_sc_hd__buf_2 $buffer_name $x [expr {$y + 2000}]]
    set buffered [odb::dbNet_create [ord::get_db_block] "${buffer_name}ed"]
    foreach load $loads {
        $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    return $buffered
}

# Remove a net that has lost its last load, and the cells that only drove it
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver ne "NULL"} {
        remove_unused_cell [$driver getInst]
    }
}

proc remove_unused_cell {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            return
        }
        lappend inputs [$iterm getNet]
    }
    puts "\[stage\] removing [$inst getName] ([[$inst getMaster] getName]), which drove a scan output"
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_dead_net $input
    }
}

# Collect the scan flops and their domains
set flops {}
set domain_count [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__(sdf|sedf)} [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    set domain($inst) [clock_domain [[clock_pin $inst] getNet]]
    dict incr domain_count $domain($inst)
}
puts "\[stage\] [llength $flops] scan flops: $domain_count"

# Find the flop inputs that a net reaches through buffers
proc flop_inputs {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[is_buffer $inst]} {
            set through [[$inst findITerm X] getNet]
            if {$through ne "NULL"} {
                lappend found {*}[flop_inputs $through]
            }
        } else {
            lappend found $load
        }
    }
    return $found
}

# Pair each synchronizer's first stage with its second
# A first stage stays directly ahead of its second stage in the chain, so that its output feeds
# nothing but that flop and no chain can end on it.
set second_stage [dict create]
set first_stage [dict create]
foreach inst $flops {
    if {![regexp {^pcp_(sync_bit|reset_sync)} [[$inst getModule] getName]]} {
        continue
    }
    foreach load [flop_inputs [output_net $inst Q]] {
        set next [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [$next getModule] eq [$inst getModule]} {
            dict set second_stage $next $inst
            dict set first_stage $inst $next
        }
    }
}
if {[dict size $first_stage] == 0} {
    error "no synchronizer stages found under pcp_sync_bit or pcp_reset_sync"
}
puts "\[stage\] [dict size $first_stage] synchronizer first stages kept ahead of their second stages"

# Group the flops into units by domain
foreach inst $flops {
    if {[dict exists $second_stage $inst]} {
        continue
    }
    set unit [list $inst]
    if {[dict exists $first_stage $inst]} {
        lappend unit [dict get $first_stage $inst]
    }
    lappend units($domain($inst)) $unit
}

# Order each domain's units in a serpentine
# Bands run west to east and back, from the south edge up, with a height that balances the
# steps along a band against the steps across it.
proc serpentine {units} {
    set x_list {}
    set y_list {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        lappend x_list $x
        lappend y_list $y
    }
    set x_min [tcl::mathfunc::min {*}$x_list]
    set x_max [tcl::mathfunc::max {*}$x_list]
    set y_min [tcl::mathfunc::min {*}$y_list]
    set y_max [tcl::mathfunc::max {*}$y_list]
    set area [expr {double($x_max - $x_min + 1) * ($y_max - $y_min + 1)}]
    set band [expr {max([ord::microns_to_dbu 2.72], sqrt(3.0 * $area / [llength $units]))}]
    set keyed {}
    foreach unit $units x $x_list y $y_list {
        set row [expr {int(($y - $y_min) / $band)}]
        set along [expr {$row % 2 == 0 ? $x - $x_min : $x_max - $x}]
        lappend keyed [list $row $along $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Join the domains from west to east
# One sequence holds each domain's units together, so that only the three joins between domains
# need a lockup latch wherever they fall inside a chain.
set domain_order {}
foreach name [array names units] {
    set x_sum 0.0
    foreach unit $units($name) {
        set x_sum [expr {$x_sum + [lindex [[lindex $unit 0] getLocation] 0]}]
    }
    lappend domain_order [list $name [expr {$x_sum / [llength $units($name)]}]]
}
set sequence {}
foreach entry [lsort -real -index 1 $domain_order] {
    puts "\[stage\] domain [lindex $entry 0]: [llength $units([lindex $entry 0])] units"
    lappend sequence {*}[serpentine $units([lindex $entry 0])]
}

# Cut the sequence into balanced chains
set total [llength $flops]
set chains {}
set chain {}
set placed 0
foreach unit $sequence {
    lappend chain {*}$unit
    incr placed [llength $unit]
    if {[llength $chains] < $chain_count - 1 && $placed >= round(([llength $chains] + 1) * $total / double($chain_count))} {
        lappend chains $chain
        set chain {}
    }
}
lappend chains $chain

# Connect scan enable
set scan_enable [port_load_net scan_en scan_en_buffer]
foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
}

# Stitch each chain
# A lockup latch, open while the launching clock is low, sits wherever the chain passes into
# another domain, so that the next domain's flop keeps hold whichever tree is later.
set lockups 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set source [port_load_net "scan_in\[$index\]" scan_in_${index}_buffer]
    set previous ""
    set domains {}
    set wire 0
    foreach inst $chain {
        if {$domain($inst) ni $domains} {
            lappend domains $domain($inst)
        }
        if {$previous ne ""} {
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        if {$previous ne "" && $domain($previous) ne $domain($inst)} {
            lassign [$previous getLocation] x y
            set latch [add_cell sky130_fd_sc_hd__dlxtn_1 scan_lockup_${index}_$lockups $x $y]
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [[clock_pin $previous] getNet]
            set source [output_net $latch Q]
            puts "\[stage\] chain $index: lockup latch from $domain($previous) to $domain($inst)"
            incr lockups
        }
        [$inst findITerm SCD] connect $source
        set source [output_net $inst Q]
        set previous $inst
    }
    if {[dict exists $first_stage $previous]} {
        error "chain $index ends on the synchronizer first stage [$previous getName]"
    }

    # Drive scan_out from the chain's last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set old_net [$input getNet]
        $input connect $source
        remove_dead_net $old_net
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
            remove_unused_cell [$driver getInst]
        }
        lassign [$port getFirstPinLocation] found x y
        set buffer [add_cell sky130_fd_sc_hd__buf_2 scan_out_${index}_buffer $x [expr {$y + 2000}]]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $port_net
    }
    lappend lengths [llength $chain]
    puts "\[stage\] chain $index: [llength $chain] flops, domains [join $domains {, }], [format %.0f [ord::dbu_to_microns $wire]] um between flops, ends on [$previous getName]"
}

# Report the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts "\[stage\] chain lengths $lengths, spread [format %.2f $spread]% of the longest, $lockups lockup latches"
if {$spread > 10.0} {
    error "chains differ by more than 10%"
}

# Connect the supplies of the new cells
global_connect

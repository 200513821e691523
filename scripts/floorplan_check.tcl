# Baselard-PCP floorplan check

set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/flow"}]
set floorplan_path [expr {[info exists env(FLOORPLAN_DB)] ? $env(FLOORPLAN_DB) : "$build/2_3_pdn.odb"}]
set placed_path [expr {[info exists env(PLACED_DB)] ? $env(PLACED_DB) : "$build/3_place.odb"}]
set pin_order_path [expr {[info exists env(PIN_ORDER)] ? $env(PIN_ORDER) : "flow/pin_order.csv"}]
set misses 0

# Record one figure
proc result {name passed text} {
    global misses
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $text]
    } else {
        puts [format "MISS  %-22s %s" $name $text]
        incr misses
    }
}

# Read a database of its own
proc open_block {path} {
    if {![file exists $path]} {
        puts "MISS  input                  $path does not exist"
        exit 1
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

# Targets
set utilization_target 45.0
set utilization_tolerance 3.0
set halo 10.0
set edge_channel 30.0
set signal_layers {met1 met2 met3 met4}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set designed_orientations {
    u_aging_r MX u_aging_g MX u_aging_b MX u_aging_w MX
    u_demura_gain_even MY u_demura_gain_odd R0 u_demura_offset_even R0
    u_demura_offset_odd R0 u_aging_gain R0
}
set designed_faces {
    u_aging_r {dout1[0] S din0[0] N} u_aging_g {dout1[0] S din0[0] N}
    u_aging_b {dout1[0] S din0[0] N} u_aging_w {dout1[0] S din0[0] N}
    u_demura_gain_even {csb0 E din0[0] S csb1 W}
    u_demura_gain_odd {csb0 W din0[0] S csb1 E}
    u_demura_offset_even {csb0 W din0[0] S csb1 E}
    u_demura_offset_odd {csb0 W din0[0] S csb1 E}
    u_aging_gain {csb0 W din0[0] S csb1 E}
}
set designed_channels 8

puts "checking $floorplan_path and $placed_path"
set floorplan [open_block $floorplan_path]
set placed [open_block $placed_path]
set dbu [[$placed getTech] getDbUnitsPerMicron]
set die [$placed getDieArea]
set core [$placed getCoreArea]

# Convert database units to microns
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Collect a block's SRAMs and cell area
proc survey {block} {
    global halo dbu
    set macros {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set core [$block getCoreArea]
    set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    foreach macro $macros {
        set box [$macro getBBox]
        set x_min [expr {max([um [$box xMin]] - $halo, [um [$core xMin]])}]
        set y_min [expr {max([um [$box yMin]] - $halo, [um [$core yMin]])}]
        set x_max [expr {min([um [$box xMax]] + $halo, [um [$core xMax]])}]
        set y_max [expr {min([um [$box yMax]] + $halo, [um [$core yMax]])}]
        set free_area [expr {$free_area - ($x_max - $x_min) * ($y_max - $y_min)}]
    }
    return [list $macros $cell_area $free_area]
}

# Check utilization at the floorplan
lassign [survey $floorplan] floorplan_macros floorplan_cells floorplan_free
set utilization [expr {100.0 * $floorplan_cells / $floorplan_free}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% at the floorplan (%.0f of %.0f um2 free of macros and halos), target %.0f%% +- %.0f" \
         $utilization $floorplan_cells $floorplan_free $utilization_target $utilization_tolerance]
lassign [survey $placed] macros placed_cells placed_free
puts [format "      %-22s %.1f%% after placement" "" [expr {100.0 * $placed_cells / $placed_free}]]

# Check the SRAMs
set count [llength $macros]
result sram_count [expr {$count == 9}] "$count SRAMs placed"
foreach macro $macros {
    if {![regexp {([^/]+)/u_mem$} [$macro getName] -> wrapper] || ![dict exists $designed_orientations $wrapper]} {
        result orientation 0 "[$macro getName] is no designed SRAM"
        continue
    }
    set orient [$macro getOrient]
    set designed [dict get $designed_orientations $wrapper]
    result "orientation" [expr {$orient eq $designed}] "$wrapper $orient, designed $designed"

    # Find the face of each named port
    set box [$macro getBBox]
    dict for {port face} [dict get $designed_faces $wrapper] {
        set iterm [$macro findITerm $port]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set distances [dict create \
            W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
            S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
        set found [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        result "face" [expr {$found eq $face}] "$wrapper $port faces $found, designed $face"
    }

    # Keep the macro off the core edge
    set gap [expr {min([um [expr {[$box xMin] - [$core xMin]}]], [um [expr {[$core xMax] - [$box xMax]}]], \
                       [um [expr {[$box yMin] - [$core yMin]}]], [um [expr {[$core yMax] - [$box yMax]}]])}]
    result "edge_channel" [expr {$gap >= $edge_channel - 1.0}] [format "%s %.1f um from the core edge" $wrapper $gap]
}

# Check the halos
set intruders 0
set example ""
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[um [$box xMax]] > [um [$keep xMin]] - $halo && [um [$box xMin]] < [um [$keep xMax]] + $halo &&
            [um [$box yMax]] > [um [$keep yMin]] - $halo && [um [$box yMin]] < [um [$keep yMax]] + $halo} {
            incr intruders
            set example [$inst getName]
        }
    }
}
result halos [expr {$intruders == 0}] "$intruders cells within $halo um of an SRAM $example"

# Check the soft blockages
set soft 0
foreach blockage [$placed getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result channels [expr {$soft == $designed_channels}] "$soft soft blockages over the routing channels, designed $designed_channels"

# Check the pin side and order
set pin_table [open $pin_order_path]
gets $pin_table
set designed_order {}
while {[gets $pin_table line] >= 0} {
    lappend designed_order [lindex [split $line ,] 1]
}
close $pin_table
set placed_pins {}
set off_edge {}
set off_layer {}
foreach bterm [$placed getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pin_box [$bterm getBBox]
    if {[$pin_box yMin] != [$die yMin] || [$pin_box xMin] < [$die xMin] || [$pin_box xMax] > [$die xMax]} {
        lappend off_edge $name
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ni $signal_layers} {
                lappend off_layer $name
            }
        }
    }
    lappend placed_pins [list $name [$pin_box xMin]]
}
set placed_order [lmap entry [lsort -integer -index 1 $placed_pins] {lindex $entry 0}]
result pin_side [expr {[llength $off_edge] == 0}] "[llength $placed_order] signal pins, [llength $off_edge] not on the south edge inside the die [lrange $off_edge 0 3]"
set first_difference -1
for {set index 0} {$index < max([llength $placed_order], [llength $designed_order])} {incr index} {
    if {[lindex $placed_order $index] ne [lindex $designed_order $index]} {
        set first_difference $index
        break
    }
}
if {$first_difference < 0} {
    result pin_order 1 "west to east as the pin-order table"
} else {
    result pin_order 0 "position $first_difference holds [lindex $placed_order $first_difference], table says [lindex $designed_order $first_difference]"
}

# Check the signal layers
set wired {}
foreach net [$placed getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
            if {$layer ni $signal_layers} {
                lappend wired "[$net getName]:$layer"
            }
        }
    }
}
result signal_layers [expr {[llength $off_layer] + [llength $wired] == 0}] \
    "pins and signal wires on $signal_layers, [llength $off_layer] pins and [llength $wired] wires above [lrange $wired 0 3]"

# Report each region's starting density
set sram_width [um [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [um [[[lindex $macros 0] getMaster] getHeight]]
set x_edges [lsort -real -unique [lmap macro $macros {um [[$macro getBBox] xMin]}]]
set y_edges [lsort -real -unique [lmap macro $macros {um [[$macro getBBox] yMin]}]]
lassign $y_edges island_y lower_y upper_y
set core_x_min [um [$core xMin]]
set core_y_min [um [$core yMin]]
set core_x_max [um [$core xMax]]
set core_y_max [um [$core yMax]]
set island_x_max [expr {[lindex $x_edges 0] + $sram_width}]
set regions [list \
    "band"          [list [list $core_x_min $core_y_min $core_x_max $island_y] \
                         [list $island_x_max $island_y $core_x_max $lower_y]] \
    "aging channel" [list [list $core_x_min [expr {$lower_y + $sram_height}] $core_x_max $upper_y]] \
    "north channel" [list [list $core_x_min [expr {$upper_y + $sram_height}] $core_x_max $core_y_max]]]
foreach {region boxes} $regions {
    set row_area 0.0
    set cell_area 0.0
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        foreach row [$placed getRows] {
            set row_box [$row getBBox]
            set dx [expr {min([um [$row_box xMax]], $x_max) - max([um [$row_box xMin]], $x_min)}]
            set dy [expr {min([um [$row_box yMax]], $y_max) - max([um [$row_box yMin]], $y_min)}]
            if {$dx > 0 && $dy > 0} {
                set row_area [expr {$row_area + $dx * $dy}]
            }
        }
        foreach inst [$placed getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            set x [expr {[um $x] + [um [$master getWidth]] / 2}]
            set y [expr {[um $y] + [um [$master getHeight]] / 2}]
            if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
    }
    set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    puts [format "      density %-14s %5.1f%% (%.0f of %.0f um2 of rows)" $region $density $cell_area $row_area]
}

# Trace the scan chains
# Each chain is followed from its scan input through buffers, lockup latches and scan flops to
# its scan output, and the chain lengths are held to the balance target.
set chain_count 8
set chain_tolerance 10.0
proc chain_ends {net depth} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend ends [list port [$bterm getName]]
        }
    }
    if {$depth > 20} {
        return $ends
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set name [[$load getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$name eq "SCD"} {
            lappend ends [list flop $inst]
        } elseif {$name eq "D" && [regexp {__dlxtn_} $master]} {
            lappend ends [list latch $inst]
        } elseif {$name eq "A" && [regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
            set through [[$inst findITerm X] getNet]
            if {$through ne "NULL"} {
                lappend ends {*}[chain_ends $through [expr {$depth + 1}]]
            }
        }
    }
    return $ends
}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$placed findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        result "chain $index" 0 "no scan_in\[$index\] port or net"
        continue
    }
    set net [$port getNet]
    set length 0
    set ended ""
    while {$net ne "NULL"} {
        set ends [chain_ends $net 0]
        if {[llength $ends] != 1 || $length > 100000} {
            break
        }
        lassign [lindex $ends 0] kind object
        if {$kind eq "port"} {
            if {$object eq "scan_out\[$index\]"} {
                set ended $object
            }
            break
        }
        if {$kind eq "flop"} {
            incr length
        }
        set net [[$object findITerm Q] getNet]
    }
    if {$ended eq ""} {
        result "chain $index" 0 "does not reach scan_out\[$index\] after $length flops"
    } else {
        lappend lengths $length
    }
}
if {[llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    result "scan chains" [expr {$shortest > 0 && $spread <= $chain_tolerance}] \
        [format "%d chains of %s flops, spread %.1f%% (target at most %.0f%%)" $chain_count [join $lengths /] $spread $chain_tolerance]
}

# Verdict
if {$misses > 0} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"

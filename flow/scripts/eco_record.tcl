# Baselard-PCP ECO records
#
# The timing ECO records the routed design before its first edit, so that its last step can tell
# which cells are new, resized or moved, and which nets lost their wires' validity.

# Cell and net records
# A cell is recorded by master and place, a net by its pins.
proc eco_cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
    return [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
}
proc eco_is_filler {inst} {
    return [string match {sky130_fd_sc_hd__fill_*} [[$inst getMaster] getName]]
}

# Write the routed design's record once, before the first edit
proc eco_write_record {path} {
    set out [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_is_filler $inst]} {
            puts $out [list i [$inst getName] {*}[eco_cell_state $inst]]
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            puts $out [list n [$net getName] [eco_net_pins $net]]
        }
    }
    close $out
}
proc eco_read_record {path} {
    set cells [dict create]
    set nets [dict create]
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] eq "i"} {
            dict set cells [lindex $line 1] [lrange $line 2 end]
        } else {
            dict set nets [lindex $line 1] [lindex $line 2]
        }
    }
    close $in
    return [list $cells $nets]
}

# Cells that are new, resized or moved, and nets whose pins changed or touch such a cell
proc eco_changes {record} {
    lassign $record cells nets
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_filler $inst]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [eco_cell_state $inst]} {
            dict set changed $name 1
        }
    }
    set dirty {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set pins [eco_net_pins $net]
        set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
        if {!$touched} {
            foreach pin $pins {
                if {[dict exists $changed [lindex $pin 0]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            lappend dirty $net
        }
    }
    return [list $changed $dirty]
}

# Group timer pins into clusters whose box's half perimeter is at most span um, greedily by x
# Returns {x0 y0 x1 y1 pins} for each cluster, in um.
proc eco_clusters {pins span} {
    set located {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] ok x y
        lappend located [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
    }
    set clusters {}
    foreach item [lsort -real -index 0 $located] {
        lassign $item x y pin
        set placed 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            lassign [lindex $clusters $i] x0 y0 x1 y1 members
            set nx0 [expr {min($x0, $x)}]
            set ny0 [expr {min($y0, $y)}]
            set nx1 [expr {max($x1, $x)}]
            set ny1 [expr {max($y1, $y)}]
            if {$nx1 - $nx0 + $ny1 - $ny0 <= $span} {
                lset clusters $i [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $pin]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $x $y $x $y [list $pin]]
        }
    }
    return $clusters
}

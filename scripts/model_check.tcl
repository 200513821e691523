# Baselard-PCP timing model check

# Take the corner and the views
set corner $env(MODEL_CHECK_CORNER)
set views $env(MODEL_CHECK_VIEWS)
set out $env(MODEL_CHECK_OUT)
set spef [file join $env(MODEL_CHECK_SPEF_DIR) baselard_pcp_$corner.spef]
set model_lib [file join $views baselard_pcp_$corner.lib]
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set func_sdc [file join $views baselard_pcp_func.sdc]

# Set the tolerance
# write_timing_model sets the derates aside and the top derates only the model's delay arcs, so a
# setup, hold or insertion figure of the model lacks 5% of the clock insertion and port path. At
# the 3.5 ns insertion target and 1.5 ns of port logic that is 0.25 ns. The limit is 3% of the
# period of the figure's clock (0.36 ns at clk_core), which leaves room for the load interpolation
# of the output tables.
set tolerance_share 0.03

proc say {text} {
    puts "model check: $::corner $text"
    flush stdout
}

# Read the ports of the block
# The netlist declares every port ahead of its first wire.
proc block_ports {netlist} {
    set declarations {}
    set bits {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} {
            break
        }
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name]} {
            continue
        }
        lappend declarations [string trim $line] $name
        if {$high eq ""} {
            dict set bits $name $direction
        } else {
            for {set index $high} {$index >= $low} {incr index -1} {
                dict set bits "$name\[$index\]" $direction
            }
        }
    }
    close $file
    return [list $declarations $bits]
}

# Read the pins of the abstract
# Supply pins are given the direction supply.
proc lef_pins {lef} {
    set pins {}
    set pin ""
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set direction ""
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> word]} {
            set direction [string tolower $word]
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            set direction supply
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            dict set pins $pin $direction
            set pin ""
        }
    }
    close $file
    return $pins
}

# Read the func SDC as the top reads it
# The AXI4-Lite delays count from the forwarded clock at the clk_cfg pin, which is all the top can
# see, and at the model top the divided clock is created on that pin. Each edit must match once,
# or the SDC has moved on and the check stops.
proc read_top_sdc {sdc edits name} {
    set file [open $sdc]
    set text [read $file]
    close $file
    dict for {from to} $edits {
        set found [regsub -all -- $from $text $to text]
        if {$found != 1} {
            error "expected one match of '$from' in [file tail $sdc], found $found"
        }
    }
    set derived [file join $::out $name]
    set file [open $derived w]
    puts -nonewline $file $text
    close $file

    # Keep the clocks ideal while the SDC is read, so that every port delay counts from its clock's port
    set ::clock_tree_built 0
    read_sdc $derived
    set_propagated_clock [all_clocks]
}

# Find the clocks that arrive at a pin
# The result maps each clock to the earliest and latest arrival of its rising edge, counted from
# that edge. A generated clock's arrival includes the path from its master.
proc clock_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
                set edge_time [[sta::find_clock $clock] time rise]
                dict set found $clock $side [expr {([$path arrival] - $edge_time) * 1e9}]
            }
        }
        $paths finish
    }
    return $found
}

# Find a clock's insertion to its registers
proc register_insertion {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set text [sta::redirect_string_end]
    if {[regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*\n} $text -> early late]} {
        return [dict create min $early max $late]
    }
    return {}
}

# Read the model's clock tree path at a clock pin
# report_clock_latency counts only model clock pins that launch an output, so clk_rx, which only
# captures, would go unmeasured. The rising values are read from the Liberty text instead, and the
# caller adds the clock's arrival at the model's pin. That arrival holds the delay of the top's
# driver into the pin's load, which the block's own figure holds too.
proc model_insertion {text port} {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        return {}
    }
    set depth 0
    set end $start
    foreach character [split [string range $text $start end] ""] {
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                break
            }
        }
        incr end
    }
    set found {}
    foreach {match side value} [regexp -all -inline \
        {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} \
        [string range $text $start $end]] {
        dict set found $side $value
    }
    return $found
}

# Find the clocks created on a pin or port
proc clocks_at {name} {
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                lappend found [get_name $clock]
            }
        }
    }
    return $found
}

# Find the worst path through a port
# A set_max_delay without -to also ends paths at pins that lead nowhere in the mode: rst_n reaches
# the A1 input of each reset synchronizer's test mux, whose arc to the output the func mode's case
# analysis turns off. Such an end holds no timing check and no port, so no timing model can carry it
# and the top never times it. Only ends at a check, which have a capture clock, and ends at a port
# are taken; the ends passed over are counted and the worst of them is named.
proc worst_path {direction port side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set count 16
    while {1} {
        set ends [find_timing_paths $option [get_ports $port] -path_delay $side \
                      -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        set found {}
        set passed {}
        foreach end $ends {
            if {[$end target_clk] ne "NULL" || [[[$end vertex] pin] is_top_level_port]} {
                set found $end
                break
            }
            lappend passed $end
        }
        if {$found ne "" || [llength $ends] < $count} {
            break
        }
        if {$count >= 65536} {
            error "$port: the first $count $side path ends hold no check and no port"
        }
        set count [expr {$count * 4}]
    }
    if {[llength $passed] > 0} {
        set first [lindex $passed 0]
        set class [expr {$direction eq "input" ? [dict get {max setup min hold} $side] : "clock-to-output $side"}]
        say [format "%s %s: %d path ends without a check or port passed over, the worst at %s (slack %.3f)" \
                 $class $port [llength $passed] [get_full_name [[$first vertex] pin]] [expr {[$first slack] * 1e9}]]
    }
    return $found
}

# Measure every port of the linked design
# Clock inputs give their insertion, forwarded clocks their arrival, data inputs their setup and
# hold slack, and data outputs their arrival after the launching edge (the clock to output).
proc measure {bits {model_text ""}} {
    sta::worst_slack_cmd max
    set figures {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port] && [get_property $source direction] eq "input"} {
                dict set clock_ports [get_full_name $source] [get_name $clock]
            }
        }
    }
    dict for {port direction} $bits {
        if {$direction eq "input" && [dict exists $clock_ports $port]} {
            set clock [dict get $clock_ports $port]
            if {$model_text eq ""} {
                set insertion [register_insertion $clock]
            } else {
                set insertion [model_insertion $model_text $port]
                set arrival [clock_arrivals [get_pins u_block/$port]]
                if {![dict exists $arrival $clock]} {
                    error "$clock does not reach u_block/$port"
                }
                dict for {side value} $insertion {
                    dict set insertion $side [expr {$value + [dict get $arrival $clock $side]}]
                }
            }
            dict for {side value} $insertion {
                dict set figures "latency $side" $port [list $value $clock]
            }
            continue
        }
        set arrivals {}
        if {$direction eq "output"} {
            set arrivals [clock_arrivals [sta::get_port_pin [get_ports $port]]]
        }
        if {[dict size $arrivals] > 0} {
            if {[dict size $arrivals] > 1} {
                error "$port is reached by the clocks [dict keys $arrivals], expected one"
            }
            dict for {clock sides} $arrivals {
                dict for {side value} $sides {
                    dict set figures "latency $side" $port [list $value $clock]
                }
            }
        } else {
            foreach side {max min} {
                set end [worst_path $direction $port $side]
                if {$end eq ""} {
                    continue
                }
                set clock [$end target_clk]
                if {$clock eq "NULL"} {
                    set clock [get_property $end startpoint_clock]
                }
                set clock [get_name $clock]
                if {$direction eq "input"} {
                    set class [expr {$side eq "max" ? "setup" : "hold"}]
                    set value [expr {[$end slack] * 1e9}]
                } else {
                    set class "clock-to-output $side"
                    set value [expr {[$end data_arrival_time] * 1e9}]
                }
                dict set figures $class $port [list $value $clock]
            }
        }
    }
    return $figures
}

if {[catch {
    set start [clock seconds]
    foreach path [list $cell_lib $env(SRAM_LIB) $model_lib [file join $views baselard_pcp.lef] \
                      [file join $views baselard_pcp.v] $spef $func_sdc] {
        if {![file readable $path]} {
            error "missing $path"
        }
    }
    file mkdir $out
    say "views [file normalize $views], parasitics [file normalize $spef]"

    # Load the corner
    read_liberty $cell_lib
    read_liberty $env(SRAM_LIB)
    read_liberty $model_lib
    set model_name baselard_pcp_$corner
    if {[get_lib_cells -quiet $model_name/baselard_pcp] eq ""} {
        error "[file tail $model_lib] has no cell baselard_pcp in library $model_name"
    }

    # Compare the pins of each view
    lassign [block_ports [file join $views baselard_pcp.v]] declarations bits
    set lef [lef_pins [file join $views baselard_pcp.lef]]
    set pin_misses 0
    set forwarded {}
    dict for {port direction} $bits {
        set lib_pin [get_lib_pins -quiet $model_name/baselard_pcp/$port]
        if {![dict exists $lef $port]} {
            say "pin $port: missing from the LEF"
            incr pin_misses
        } elseif {[dict get $lef $port] ne $direction} {
            say "pin $port: $direction in the netlist, [dict get $lef $port] in the LEF"
            incr pin_misses
        }
        if {$lib_pin eq ""} {
            say "pin $port: missing from the Liberty model"
            incr pin_misses
        } elseif {$direction eq "output" && [get_property $lib_pin direction] eq "bidirect"} {
            say "pin $port: output in the netlist, inout in the Liberty model, judged as a forwarded clock below"
            dict set forwarded $port 1
        } elseif {[get_property $lib_pin direction] ne $direction} {
            say "pin $port: $direction in the netlist, [get_property $lib_pin direction] in the Liberty model"
            incr pin_misses
        }
    }
    dict for {pin direction} $lef {
        if {![dict exists $bits $pin] && $direction ne "supply"} {
            say "pin $pin: in the LEF but not a port of the block"
            incr pin_misses
        }
    }

    # Let the supply pins stand in the Liberty model
    # write_timing_model declares the supply ports as plain inputs without a pg_pin. No arc uses
    # them, so they are listed and not judged.
    foreach lib_pin [get_lib_pins $model_name/baselard_pcp/*] {
        set name [get_name $lib_pin]
        if {[dict exists $bits $name] || $name in [dict values $declarations]} {
            continue
        }
        if {[dict exists $lef $name] && [dict get $lef $name] eq "supply"} {
            say "pin $name: a supply pin in the LEF, a plain [get_property $lib_pin direction] in the Liberty model (not judged)"
        } else {
            say "pin $name: in the Liberty model but not a port of the block"
            incr pin_misses
        }
    }
    say "[dict size $bits] ports compared with the LEF and the Liberty model, $pin_misses differ"

    # Write the one-instance top
    set top_file [file join $out baselard_pcp_model_top.v]
    set file [open $top_file w]
    puts $file "module baselard_pcp_model_top ([join [dict values $declarations] {, }]);"
    foreach {declaration name} $declarations {
        puts $file "  $declaration"
    }
    set connections {}
    foreach name [dict values $declarations] {
        lappend connections ".$name\($name\)"
    }
    puts $file "  baselard_pcp u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    # Time the model top
    read_verilog $top_file
    link_design baselard_pcp_model_top
    if {[get_property [get_cells u_block] ref_name] ne "baselard_pcp" || [get_property [get_cells u_block] is_hierarchical]} {
        error "u_block did not link to the Liberty model"
    }

    # Create clk_cfg on the model's clk_cfg pin
    # That pin and the port share one net, and OpenSTA's search does not return with a second
    # generated clock on the port, so clk_cfg itself stands for the forwarded clock here.
    read_top_sdc $func_sdc [dict create \
        {set clock_mux \[get_cells -hierarchical \*u_clock_mux\]\n} "" \
        {set clock_mux_out \[get_pins -of_objects \$clock_mux -filter "direction == output"\]} \
            {set clock_mux_out [get_pins u_block/clk_cfg]} \
        {create_generated_clock -name clk_cfg_port [^\n]*\n} ""] baselard_pcp_model_top_func.sdc
    # Check that the top creates each forwarded clock on the model's pin
    # The model's arcs at that pin count from it, so a clock created anywhere else would time them
    # from the wrong edge.
    dict for {port unused} $forwarded {
        set sources [clocks_at u_block/$port]
        if {[llength $sources] == 0} {
            say "pin $port: the top constraints create no clock on u_block/$port  FAIL"
            incr pin_misses
        } else {
            say "pin $port: the top constraints create [join $sources {, }] on u_block/$port"
        }
    }
    set file [open $model_lib]
    set model [measure $bits [read $file]]
    close $file
    say "model top timed, [expr {[clock seconds] - $start}] s"

    # Silence warning 1010
    # clk_rx and clk_cfg have no common period, and every port's search would print it again.
    suppress_msg 1010

    # Time the block with its parasitics
    # The netlist is read after the model top, so that u_block above linked to the Liberty cell.
    read_verilog [file join $views baselard_pcp.v]
    link_design baselard_pcp
    read_spef $spef
    read_top_sdc $func_sdc [dict create {\[at_mean_arrival clk_cfg\]} {[at_mean_arrival clk_cfg_port]}] \
        baselard_pcp_block_func.sdc

    # Check that every loaded net has parasitics
    # The SPEF leaves out drivers without a load (spare Q_N outputs, tie outputs, the tree's dummy
    # loads and unused address bits), so only a driver with a load counts as a miss.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]
    set bare {}
    foreach line [split $unannotated "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [set net [$pin net]] eq "NULL"} {
            continue
        }
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend bare $name
        }
    }
    if {[llength $bare] > 0} {
        error "[llength $bare] loaded drivers have no parasitics in [file tail $spef], first [lindex $bare 0]"
    }
    say "every loaded net is annotated from [file tail $spef]"

    # Judge the forwarded clock pins
    # An output that the model declares inout must be the source of a generated clock of the block,
    # the clock that the top creates on the model's pin and times that pin's arcs from.
    dict for {port unused} $forwarded {
        set sources [clocks_at $port]
        if {[llength $sources] == 0} {
            say "pin $port: inout in the Liberty model but no clock of the block starts there  FAIL"
            incr pin_misses
        } else {
            say "pin $port: forwards [join $sources {, }], as the model's inout clock pin"
        }
    }
    set block [measure $bits]
    say "block timed, [expr {[clock seconds] - $start}] s"

    # Compare each figure
    # A figure that only one view has fails.
    set misses $pin_misses
    set classes {setup hold {clock-to-output max} {clock-to-output min} {latency max} {latency min}}
    set worst {}
    foreach class $classes {
        set ports [lsort -dictionary -unique [concat \
            [expr {[dict exists $block $class] ? [dict keys [dict get $block $class]] : {}}] \
            [expr {[dict exists $model $class] ? [dict keys [dict get $model $class]] : {}}]]]
        foreach port $ports {
            if {![dict exists $model $class $port]} {
                say [format "%s %s: no model figure (block %.3f)  FAIL" $class $port [lindex [dict get $block $class $port] 0]]
                incr misses
                continue
            }
            if {![dict exists $block $class $port]} {
                say [format "%s %s: no block figure (model %.3f)  FAIL" $class $port [lindex [dict get $model $class $port] 0]]
                incr misses
                continue
            }
            lassign [dict get $block $class $port] block_value clock
            set model_value [lindex [dict get $model $class $port] 0]
            set limit [expr {$tolerance_share * [get_property [get_clocks $clock] period]}]
            set difference [expr {$model_value - $block_value}]
            set verdict ok
            if {abs($difference) > $limit} {
                set verdict FAIL
                incr misses
            }
            say [format "%-19s %-16s block %8.3f  model %8.3f  difference %+7.3f  limit %.3f  %s" \
                     $class $port $block_value $model_value $difference $limit $verdict]
            if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
                dict set worst $class [list $difference $port $limit]
            }
        }
    }

    # List the ports that neither view times
    # Scan and test ports and the inputs without a hold check are not timed in the func mode, at
    # the top either.
    set clocked {}
    foreach class {{latency max} {latency min}} {
        foreach figures [list $block $model] {
            if {[dict exists $figures $class]} {
                foreach port [dict keys [dict get $figures $class]] {
                    dict set clocked $port 1
                }
            }
        }
    }
    foreach class {setup hold {clock-to-output max} {clock-to-output min}} {
        set want [expr {[string match clock-to-output* $class] ? "output" : "input"}]
        set untimed {}
        dict for {port direction} $bits {
            if {$direction eq $want && ![dict exists $clocked $port]
                && ![dict exists $block $class $port] && ![dict exists $model $class $port]} {
                lappend untimed $port
            }
        }
        if {[llength $untimed] > 0} {
            say "$class not timed in the func mode by either view: [lsort -dictionary $untimed]"
        }
    }

    # Summarize the corner
    foreach class $classes {
        if {[dict exists $worst $class]} {
            lassign [dict get $worst $class] difference port limit
            say [format "worst %-19s %+7.3f ns at %s (limit %.3f)" $class $difference $port $limit]
        } else {
            say [format "worst %-19s none compared" $class]
        }
    }
    say "$misses differences over the limit or missing, [expr {[clock seconds] - $start}] s"
    if {$misses > 0} {
        error "FAIL"
    }
    say PASS
} message]} {
    if {$message ne "FAIL"} {
        say "error: $message"
    }
    say FAIL
    exit 1
}
exit 0

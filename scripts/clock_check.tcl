# Baselard-PCP clock skew and insertion check

# Take the limits and the database
# Each can be overridden from the environment, for example CLOCK_SKEW_LIMIT=0.1.
proc setting {name default} {
    global env
    if {[info exists env($name)] && $env($name) ne ""} {
        return $env($name)
    }
    return $default
}
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.5]
set cfg_insertion_limit [setting CLOCK_CFG_INSERTION_LIMIT 4.0]
set input_db [setting CLOCK_CHECK_DB $env(BUILD)/4_cts.odb]
set corners {ss_100C_1v60 ff_n40C_1v95}

# Run each corner in a session of its own
# With both corners loaded, a divided clock takes the slow corner's latency up to its divider at
# the fast corner too, so each corner is measured alone.
if {[setting CLOCK_CHECK_CORNER ""] eq ""} {
    set failed 0
    foreach corner $corners {
        set env(CLOCK_CHECK_CORNER) $corner
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            set failed 1
        }
    }
    if {$failed} {
        puts "clock check: FAIL"
        exit 1
    }
    puts "clock check: PASS"
    exit 0
}
set corner $env(CLOCK_CHECK_CORNER)

# Find the arrivals at one sink
# The result maps each clock to the early and late arrival of the pin's active edge.
proc sink_arrivals {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                continue
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
            dict set found $clock $side $arrival
        }
        $paths finish
    }
    return $found
}

if {[catch {
    # Load the corner and the design
    puts "clock check: $corner, [file tail $input_db]"
    define_corners $corner
    read_liberty -corner $corner $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $env(SRAM_LIB)
    read_db $input_db
    set ::clock_tree_built 1
    read_sdc $env(PROJECT_ROOT)/constraints/baselard_pcp_func.sdc
    source $env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    source $env(PROJECT_ROOT)/flow/scripts/layer_rc.tcl
    if {[setting CLOCK_CHECK_SPEF_DIR ""] ne ""} {
        # Names are split at the divider that the file's header gives
        set spef [file join [setting CLOCK_CHECK_SPEF_DIR ""] baselard_pcp_$corner.spef]
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef $spef
        sta::set_path_divider /
    } else {
        estimate_parasitics -placement
    }

    # Leave out the divider, clock gates and lockup latches
    # None of them is a leaf of the tree that the limits judge.
    set skip {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match */u_clock_mux [$inst getName]]} {
            set driver [[[$inst findITerm A0] getNet] getFirstOutput]
            while {[regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            lappend skip [[$driver getInst] getName]
        }
    }
    if {[llength $skip] != 1} {
        error "expected one clock divider behind u_clock_mux, found [llength $skip]"
    }

    # Collect every sink's arrival by clock
    sta::worst_slack -max
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_full_name $cell] in $skip || [regexp {__(dlx|sdlclkp|dlclkp)} $master]} {
            continue
        }
        set edge [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
        dict for {clock sides} [sink_arrivals $pin $edge] {
            if {[dict exists $sides min] && [dict exists $sides max]} {
                dict lappend arrivals $clock [list [dict get $sides min] [dict get $sides max]]
            }
        }
    }

    # Judge each domain
    # Skew is the spread of the sinks' arrivals taken midway between early and late. Insertion is
    # the latest late arrival, counted from the clock's port, and from clk_core's for clk_cfg.
    set misses 0
    foreach clock {clk_core clk_cfg clk_rx clk_tx} {
        if {![dict exists $arrivals $clock]} {
            puts "clock check: $clock $corner has no propagated sinks"
            incr misses
            continue
        }
        set middles {}
        set latest 0.0
        foreach sink [dict get $arrivals $clock] {
            lassign $sink early late
            lappend middles [expr {($early + $late) / 2.0}]
            set latest [expr {max($latest, $late)}]
        }
        set skew [expr {([tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]) * 1e9}]
        set insertion [expr {$latest * 1e9}]
        set limit [expr {$clock eq "clk_cfg" ? $cfg_insertion_limit : $insertion_limit}]
        set verdict pass
        if {$skew > $skew_limit || $insertion > $limit} {
            set verdict MISS
            incr misses
        }
        puts [format "clock check: %-8s %-13s %6d sinks  insertion %.3f ns (limit %.2f)  skew %.3f ns (limit %.2f)  %s" \
                  $clock $corner [llength $middles] $insertion $limit $skew $skew_limit $verdict]
    }
    if {$misses > 0} {
        error "$misses clock figures over their limits at $corner"
    }
} message]} {
    puts "clock check: $message"
    exit 1
}
exit 0

# Baselard-PCP timing ECO, one step
#
# Each step is a session of its own, on the database that the step before wrote:
#   clock_tt  the functional mode at the typical corner: the slew at the register clock pins, which
#             sign-off limits at tt (eco_clock.tcl). It starts from the routed design and records
#             it first, and goes ahead of the data steps so that they time the repaired clocks.
#   func_ss   the functional mode at the slow corner: slew, capacitance, setup and hold.
#   func_ff   the functional mode at the fast corner: hold. It stands apart from the slow corner,
#             since with both loaded the divided clock clk_cfg takes the slow corner's latency up
#             to its divider at the fast corner too, and hold repair would answer misses that
#             sign-off does not see.
#   shift     the scan shift mode at both corners (no divided clock there): hold, where the one
#             test clock times the paths between the former domains, the ports and the resets.
# Every step reads sign-off's parasitics of the routed layout. New and resized cells are legalized
# with every other cell locked, so that the routing stays valid round them; eco_route.tcl then
# routes what changed.

set eco_step $env(ECO_STEP)
set eco_dir $env(BUILD)/eco
file mkdir $eco_dir
switch $eco_step {
    clock_tt {
        set eco_mode func
        set eco_corners {tt_025C_1v80}
        set eco_input $env(BUILD)/6_2_route.odb
        set eco_output $eco_dir/7_0_clock_tt.odb
        # The record of the routed design is written again before anything changes
        file delete -force $eco_dir/routed_record.txt
    }
    func_ss {
        set eco_mode func
        set eco_corners {ss_100C_1v60}
        set eco_input $eco_dir/7_0_clock_tt.odb
        set eco_output $eco_dir/7_1_func_ss.odb
    }
    func_ff {
        set eco_mode func
        set eco_corners {ff_n40C_1v95}
        set eco_input $eco_dir/7_1_func_ss.odb
        set eco_output $eco_dir/7_2_func_ff.odb
    }
    shift {
        set eco_mode shift
        set eco_corners {ss_100C_1v60 ff_n40C_1v95}
        set eco_input $eco_dir/7_2_func_ff.odb
        set eco_output $eco_dir/7_3_shift.odb
    }
    default {
        error "unknown ECO step $eco_step"
    }
}
source $env(PROJECT_ROOT)/flow/scripts/eco_load.tcl
if {$eco_step eq "clock_tt"} {
    eco_write_record $eco_dir/routed_record.txt
}
eco_report "before repair"

# Record this session's cells
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_cell_state $inst]
}

# Mend the hold misses that hold repair leaves on scan-data pins
# repair_timing -hold can leave an endpoint with no buffer (RSZ-0064): in the make flow's ECO the
# func_ff step left u_bridge/host_ack_rdata[3]'s SCD pin at -0.014 ns (runs/eco.rst). Each scan-data
# pin still under 0 ns of hold gets a delay cell in front of it, placed at the pin and legalized with
# the other new cells. Only scan-data pins are mended: their paths are one flop to the next in a
# chain, whose setup has the whole period to spare, while a functional data pin's setup would need
# to be weighed at the slow corner.
proc eco_mend_hold {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
    set mended 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max 0.0 -sort_by_slack] {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        if {![string match */SCD $name]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set old [$iterm getNet]
        set cell_name eco_hold_mend_${::eco_step}_$mended
        set cell [odb::dbInst_create $block $master $cell_name]
        set new [odb::dbNet_create $block ${cell_name}_net]
        $iterm disconnect
        $iterm connect $new
        [$cell findITerm A] connect $old
        [$cell findITerm X] connect $new
        lassign [$iterm getAvgXY] ok x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        puts "\[stage\]   $name: [format %.3f [expr {[$path_end slack] * 1e9}]] ns of hold, delay cell $cell_name"
        incr mended
    }
    puts "\[stage\] $mended scan-data pins mended with a delay cell"
    if {$mended > 0} {
        eco_report "after mending"
    }
}

# Repair
set start [clock seconds]
if {$eco_step eq "clock_tt"} {
    source $env(PROJECT_ROOT)/flow/scripts/eco_clock.tcl
    eco_report "after clock pin slew repair"
} else {
    if {"ss_100C_1v60" in $eco_corners} {
        repair_design
        eco_report "after design repair"
        source $env(PROJECT_ROOT)/flow/scripts/eco_wires.tcl
        eco_split_long_wires
        eco_report "after long-wire buffers"
    }
    if {$eco_step eq "func_ss"} {
        repair_timing -setup -setup_margin 0.1 -repair_tns 100
        eco_report "after setup repair"
    }
    repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
    eco_report "after hold repair"
    eco_mend_hold
}
puts "\[stage\] repair in [expr {[clock seconds] - $start}] s"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# Where a resized cell finds no room between locked neighbours, the legalizer runs again with
# every cell free, and moves only the cells that overlap; the route step reroutes any cell moved.
if {!$legal} {
    puts "\[stage\] legalization with the routed cells locked failed ($message), so it runs again with them free"
    detailed_placement
}
check_placement -verbose
eco_report "after legalization"

write_db $eco_output
puts "\[stage\] wrote [file tail $eco_output]"

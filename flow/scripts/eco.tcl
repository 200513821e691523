# Baselard-PCP timing ECO

set ::clock_tree_built 1
set input_db 6_2_route.odb
source $env(PROJECT_ROOT)/flow/scripts/setup.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $env(BUILD)/reports
set_routing_layers -signal met1-met4 -clock met3-met4

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
puts "\[stage\] routed: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# Record every cell's master and place, and every net's pins
# After repair only the nets whose pins changed, or whose cells were resized or moved, lose their
# wires.
remove_fillers
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Repair setup, then hold
# The routed cells are locked while the new and resized ones are legalized, so that the rest of
# the routing stays valid.
global_route -start_incremental
set start [clock seconds]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
puts "\[stage\] timing repair in [expr {[clock seconds] - $start}] s"
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Drop the wires of every net that changed
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        dict set changed_cells $name 1
    }
}
set dirty 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set moved 0
    foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} {
            set moved 1
            break
        }
    }
    if {$moved || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr dirty
    }
}
puts "\[stage\] [dict size $changed_cells] new, resized or moved cells, $dirty nets to reroute"
global_route -end_incremental -congestion_report_file $env(BUILD)/reports/eco_congestion.rpt

# Route the changed nets
set route_args [list -droute_end_iter 20 \
    -output_drc $env(BUILD)/reports/eco_route_drc.rpt -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
puts "\[stage\] detailed route in [expr {[clock seconds] - $start}] s"

# Repair antennas on the rerouted wires
set rounds 0
while {$rounds < 3 && [check_antennas -report_file $env(BUILD)/reports/eco_antenna_$rounds.rpt] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $env(BUILD)/reports/eco_antenna.rpt

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Time the patched design
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
puts "\[stage\] after the ECO: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# Write the patched design
write_db $env(BUILD)/7_eco.odb
write_def $env(BUILD)/7_eco.def
puts "\[stage\] wrote 7_eco.odb and 7_eco.def"

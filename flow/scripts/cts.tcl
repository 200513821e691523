# Baselard-PCP clock tree

set input_db 3_place.odb
source $env(PROJECT_ROOT)/flow/scripts/setup.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Find the divider flop behind the clock mux
set clock_mux ""
foreach inst [$block getInsts] {
    if {[string match */u_clock_mux [$inst getName]]} {
        set clock_mux $inst
    }
}
if {$clock_mux eq ""} {
    error "no clock mux u_clock_mux found"
}
set driver [[[$clock_mux findITerm A0] getNet] getFirstOutput]
set divider_path [list $clock_mux]
while {[regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
    lappend divider_path [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
set divider [$driver getInst]
set feedback [[[$divider findITerm D] getNet] getFirstOutput]
lappend divider_path $divider [$feedback getInst]
puts "\[stage\] divider [$divider getName], clock mux [$clock_mux getName]"

# Move the divider, its buffers and the mux beside the clk_core pin
# The divider is clocked from the root of clk_core's tree, so it stands where that root enters.
set clk_core_port [$block findBTerm clk_core]
lassign [$clk_core_port getFirstPinLocation] found pin_x pin_y
set row [expr {$pin_y + 4 * [ord::microns_to_dbu 2.72]}]
foreach inst $divider_path {
    $inst setLocation $pin_x $row
    incr row [ord::microns_to_dbu 2.72]
}

# Drop the buffers between the divider and the mux
# Placement buffered the wire between them, which is now a few rows long.
set divider_net [[$divider findITerm Q] getNet]
foreach inst $divider_path {
    if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
        continue
    }
    set buffered [[$inst findITerm X] getNet]
    foreach load [$buffered getITerms] {
        if {[$load isInputSignal]} {
            $load connect $divider_net
        }
    }
    puts "\[stage\] removing [$inst getName] between the divider and the mux"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered
}
set divider_path [list $clock_mux $divider [$feedback getInst]]

# Strengthen the divider and the mux
# Both stand ahead of every clk_cfg sink, and the smallest sizes cost about 0.5 ns of clk_cfg's
# 4.0 ns insertion limit.
$divider swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrbp_2]
$clock_mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_4]

# Take the divider's other loads off the clock path
# The divider also feeds its scan neighbour and any logic that reads it, wherever those stand, so
# a buffer beside it carries them.
foreach inst [lrange $divider_path 1 end] {
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        set others {}
        foreach load [[$pin getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ni $divider_path} {
                lappend others $load
            }
        }
        if {[llength $others] == 0} {
            continue
        }
        set name [string map {/ _} [$inst getName]]_other_loads
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect [$pin getNet]
        [$buffer findITerm X] connect $net
        foreach load $others {
            $load connect $net
        }
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        puts "\[stage\] [llength $others] loads of [$inst getName] moved behind ${name}_buffer"
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Take the divider and the mux's test input off clk_core
# Both join the trunk at the clk_core pin after the tree, so that clk_cfg starts ahead of every
# clk_core leaf. The test input serves only scan shift.
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
set mux_test_input [$clock_mux findITerm A1]
$mux_test_input disconnect

# Take the SRAM clock pins off the tree builder
# The builder gives the macros a tree of their own and then delays it to match the registers, by
# several nanoseconds at ss here, so each SRAM is clocked from its nearest flop's branch instead.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![string match clk* [[$pin getMTerm] getName]]} {
            continue
        }
        set box [$pin getBBox]
        set nearest ""
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [[$sink getInst] getLocation] x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $sink
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "no flop shares the clock of [$inst getName]/[[$pin getMTerm] getName]"
        }
        lappend macro_clocks $pin $nearest
        $pin disconnect
    }
}
puts "\[stage\] [expr {[llength $macro_clocks] / 2}] SRAM clock pins held back from the tree builder"

# Build the trees
# Each clock gets a tree of its own, clk_cfg from the mux output, and each clock gate's output a
# tree of its own, which the builder does not balance against the ungated clk_cfg sinks. Balancing
# them had cost about 0.3 ns of clk_cfg insertion at ss (5.48 ns against 5.19 ns of clk_cfg
# insertion at ss). Clusters of up to 30 sinks within 100 um keep clk_core's H-tree one level
# shorter. The trees carry no non-default rule, since timing repair after the tree fails on one
# (ODB-0445).
set start [clock seconds]
set clock_mux_net [[$clock_mux findITerm X] getNet]
set tree_nets [list clk_core clk_rx clk_tx [$clock_mux_net getName]]
foreach inst [$block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "\[stage\] tree builder on [llength $tree_nets] nets: [join $tree_nets {, }]"
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 -apply_ndr none
repair_clock_nets
puts "\[stage\] clock trees in [expr {[clock seconds] - $start}] s"

# Put the mux back beside the divider
# The tree builder moves a cell that drives a tree towards that tree's sinks, which would leave the
# divider's output a long wire.
lassign [$divider getLocation] x y
$clock_mux setLocation $x [expr {$y + [ord::microns_to_dbu 2.72]}]

# Drive each tree from a strong buffer at its source
# The clock ports carry the neighbour's buf_2 and the clk_cfg source is a mux2_1, and either alone
# gives the long wire to its tree's root several nanoseconds of slew at ss.
proc buffer_clock_source {driver x y name} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[$driver getNet] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_source_buffer \
        -net_name ${name}_source
    foreach load [[$driver getNet] getITerms] {
        if {[$load isInputSignal]} {
            return [[[$load getInst] findITerm X] getNet]
        }
    }
}
foreach port {clk_core clk_rx clk_tx} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    set source($port) [buffer_clock_source $bterm $x [expr {$y + 2 * [ord::microns_to_dbu 2.72]}] $port]
}
lassign [$clock_mux getLocation] x y
buffer_clock_source [$clock_mux findITerm X] $x [expr {$y + [ord::microns_to_dbu 2.72]}] clk_cfg

# Clock the divider and the mux's test input from the clk_core trunk
set trunk_net $source(clk_core)
$divider_clock connect $trunk_net
$mux_test_input connect $trunk_net
puts "\[stage\] divider and clock mux test input clocked from [$trunk_net getName]"

# Clock each SRAM from its nearest flop's branch
# A buffer beside the SRAM's clock pins hangs on the net that drives the nearest flop's leaf buffer,
# so the SRAM sees one buffer stage from that branch point as the flop does, without loading the
# leaf with the wire into the macro's halo.
set sram_buffers 0
foreach {pin sink} $macro_clocks {
    set inst [$pin getInst]
    set key "[$inst getName] [[$sink getNet] getName]"
    if {![info exists sram_clock_net($key)]} {
        set leaf_buffer [[[$sink getNet] getFirstOutput] getInst]
        set branch [[$leaf_buffer findITerm A] getNet]
        set name "[string map {/ _} [$inst getName]]_clock_$sram_buffers"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $branch
        [$buffer findITerm X] connect $net
        set box [$pin getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set sram_clock_net($key) $net
        incr sram_buffers
    }
    $pin connect $sram_clock_net($key)
}
puts "\[stage\] $sram_buffers SRAM clock buffers on the branches of their nearest flops"
global_connect
detailed_placement

# Time the design with the built trees
set ::clock_tree_built 1
source $env(PROJECT_ROOT)/constraints/baselard_pcp_func.sdc
estimate_parasitics -placement
report_clock_latency
puts "\[stage\] after the tree: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# Repair setup, then hold
set start [clock seconds]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
puts "\[stage\] timing repair in [expr {[clock seconds] - $start}] s"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
puts "\[stage\] after repair: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# Write the clocked design
write_db $env(BUILD)/4_cts.odb
puts "\[stage\] wrote 4_cts.odb"

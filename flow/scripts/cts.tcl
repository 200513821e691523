# Baselard-PCP clock tree

set input_db 3_place.odb
source $env(PROJECT_ROOT)/flow/scripts/setup.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $env(PROJECT_ROOT)/flow/scripts/regions.tcl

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

# Plan clk_core's tree
# The tree builder alone puts eight clkbuf_16 stages ahead of the nearest register, and under a
# planned upper level its branch stage drove 0.85 pF, so clk_core's tree is built here down to the
# leaves: four source buffers at the pin, four level-1 and sixteen level-2 buffers, 64 groups and
# leaves of up to LEAF_SIZE registers, every buffer at the middle register of the region that it
# drives. The tree builder builds only the trees under the clock gates, clk_rx, clk_tx and clk_cfg.
proc clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set clk_core_net [$block findNet clk_core]
set register_sinks {}
set gate_sinks {}
foreach sink [sink_list $clk_core_net] {
    if {[regexp {__sdlclkp_} [[[[lindex $sink 0] getInst] getMaster] getName]]} {
        lappend gate_sinks $sink
    } else {
        lappend register_sinks $sink
    }
}

# Build the tree top down
# The registers are split into regions of equal count. Two splits give the four level-1 regions,
# two more each level-2 region's four groups' worth, two more the groups, and the groups are halved
# until no leaf has more than LEAF_SIZE registers. Each buffer stands at the middle register of its
# region. Four source buffers at the pin each drive one level-1 buffer, so that no wire of the
# upper tree carries more than one long branch.
set leaf_size 32
set leaf_span [ord::microns_to_dbu 150]

# Set the registers in the macro stack apart
# A few registers stand beside the upper macro row's ports, up to 900 um above the band, and in a
# leaf of band registers they had given that leaf 0.35 pF. They get groups of their own, whose
# buffer stands at the top of the band below them.
set band_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bottom [[$inst getBBox] yMin]
        if {$bottom > [ord::microns_to_dbu 400] && ($band_top eq "" || $bottom < $band_top)} {
            set band_top $bottom
        }
    }
}
set band_sinks {}
set stack_sinks {}
foreach sink $register_sinks {
    if {[lindex $sink 2] > $band_top} {
        lappend stack_sinks $sink
    } else {
        lappend band_sinks $sink
    }
}
set register_sinks $band_sinks
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set row_height [ord::microns_to_dbu 2.72]
set level1 {}
set counts {0 0 0 0}
set group_index 0
set leaf_total 0
foreach level1_region [split_levels $register_sinks 2] {
    set index [llength $level1]
    set source_buffer [clock_buffer clk_core_source_$index clkbuf_16 $pin_x [expr {$pin_y + (2 + $index) * $row_height}]]
    [$source_buffer findITerm A] connect $clk_core_net
    set level1_buffer [clock_buffer clk_core_level1_$index clkbuf_16 {*}[middle_point $level1_region]]
    [$level1_buffer findITerm A] connect [[$source_buffer findITerm X] getNet]
    set level1_net [[$level1_buffer findITerm X] getNet]
    lappend level1 [list $level1_net {*}[middle_point $level1_region]]
    foreach level2_region [split_levels $level1_region 2] {
        set level2_buffer [clock_buffer clk_core_level2_${index}_[incr level2_count($index)] clkbuf_16 {*}[middle_point $level2_region]]
        [$level2_buffer findITerm A] connect $level1_net
        set level2_net [[$level2_buffer findITerm X] getNet]
        foreach group_region [split_levels $level2_region 2] {
            set group_buffer [clock_buffer clk_core_group_$group_index clkbuf_16 {*}[middle_point $group_region]]
            [$group_buffer findITerm A] connect $level2_net
            set group_net [[$group_buffer findITerm X] getNet]
            set leaf_index 0
            foreach leaf [split_leaves $group_region $leaf_size $leaf_span] {
                set leaf_buffer [clock_buffer clk_core_leaf_${group_index}_$leaf_index clkbuf_8 {*}[middle_point $leaf]]
                [$leaf_buffer findITerm A] connect $group_net
                set leaf_net [[$leaf_buffer findITerm X] getNet]
                foreach sink $leaf {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $leaf_net
                }
                incr leaf_index
            }
            incr leaf_total $leaf_index
            incr group_index
        }
    }
}
set level2_nets {}
foreach net [$block getNets] {
    if {[string match clk_core_level2_* [$net getName]]} {
        lappend level2_nets $net
    }
}
foreach leaf [expr {[llength $stack_sinks] ? [split_leaves $stack_sinks $leaf_size $leaf_span] : {}}] {
    lassign [middle_point $leaf] x y
    set group_buffer [clock_buffer clk_core_group_$group_index clkbuf_16 $x [expr {$band_top - [ord::microns_to_dbu 20]}]]
    set best ""
    foreach net $level2_nets {
        lassign [[$net getFirstOutput] getInst] driver
        lassign [$driver getLocation] node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$group_buffer findITerm A] connect $best
    set leaf_buffer [clock_buffer clk_core_leaf_${group_index}_0 clkbuf_8 $x $y]
    [$leaf_buffer findITerm A] connect [[$group_buffer findITerm X] getNet]
    foreach sink $leaf {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect [[$leaf_buffer findITerm X] getNet]
    }
    incr group_index
    incr leaf_total
}
puts "\[stage\] [llength $stack_sinks] registers in the macro stack on groups of their own"

set cfg_source [clock_buffer clk_core_source_cfg clkbuf_8 $pin_x [expr {$pin_y + 6 * $row_height}]]
[$cfg_source findITerm A] connect $clk_core_net
set trunk_net [[$cfg_source findITerm X] getNet]
puts "\[stage\] clk_core tree: 4 sources, 4 level-1 and 16 level-2 buffers, $group_index groups, $leaf_total leaves of up to $leaf_size registers"

# Drive the clock gates from sources of their own
# The degamma gates stand west and the regamma gates east of the pin, and each side's gates share
# one source buffer at the pin. On the level-1 nets their wires had loaded those to 0.43 pF.
set gate_sides {}
foreach sink $gate_sinks {
    lappend gate_sides [expr {[lindex $sink 1] < $pin_x ? "west" : "east"}]
}
set gate_sources 0
foreach side {west east} {
    set members {}
    foreach sink $gate_sinks gate_side $gate_sides {
        if {$gate_side eq $side} {
            lappend members $sink
        }
    }
    if {[llength $members] == 0} {
        continue
    }
    set source_buffer [clock_buffer clk_core_source_gates_$side clkbuf_16 $pin_x [expr {$pin_y + (7 + $gate_sources) * $row_height}]]
    [$source_buffer findITerm A] connect $clk_core_net
    foreach sink $members {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect [[$source_buffer findITerm X] getNet]
    }
    incr gate_sources
}
puts "\[stage\] [llength $gate_sinks] clock gates on $gate_sources sources of their own"

# Build the trees
# Each clock gets a tree of its own, clk_cfg from the mux output, and each clock gate's output a
# tree of its own, which the builder does not balance against the ungated clk_cfg sinks. Balancing
# them had cost about 0.3 ns of clk_cfg insertion at ss (5.48 ns against 5.19 ns of clk_cfg
# insertion at ss). Clusters of up to 30 sinks within 100 um keep clk_core's H-tree one level
# shorter. The trees carry no non-default rule, since timing repair after the tree fails on one
# (ODB-0445).
set start [clock seconds]
set clock_mux_net [[$clock_mux findITerm X] getNet]
set tree_nets [list clk_rx clk_tx [$clock_mux_net getName]]
foreach inst [$block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "\[stage\] tree builder on [llength $tree_nets] nets: [join $tree_nets {, }]"
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -apply_ndr none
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
foreach port {clk_rx clk_tx} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    set source($port) [buffer_clock_source $bterm $x [expr {$y + 2 * [ord::microns_to_dbu 2.72]}] $port]
}
lassign [$clock_mux getLocation] x y
buffer_clock_source [$clock_mux findITerm X] $x [expr {$y + [ord::microns_to_dbu 2.72]}] clk_cfg

# Clock the divider and the mux's test input from the clk_core trunk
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

# Balance clk_core's leaves
# Leaves differ in load and wire, and the gates' trees and the SRAM clock buffers in depth, so every
# buffer that drives registers and whose latest register is early gets a chain of clkbuf_2 ahead of it, one for each 0.17 ns that it
# lies before the latest one, in up to three rounds.
proc latest_arrival {pin} {
    set latest 0.0
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [expr {$latest * 1e9}]
}

# Find the nets of clk_core's tree that drive registers or macros
proc register_nets {net} {
    set found {}
    set direct 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|buf)_} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend found {*}[register_nets [[$inst findITerm X] getNet]]
        } elseif {[regexp {__sdlclkp_} $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            lappend found {*}[register_nets [[$inst findITerm GCLK] getNet]]
        } else {
            set direct 1
        }
    }
    if {$direct && [llength $found] == 0} {
        lappend found $net
    } elseif {$direct} {
        lappend ::mixed_nets $net
    }
    return $found
}

proc net_registers {net} {
    set registers {}
    foreach pin [$net getITerms] {
        set master [[[$pin getInst] getMaster] getName]
        if {[$pin isInputSignal] && ![regexp {__(clkbuf|buf|sdlclkp)_} $master]} {
            lappend registers [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        }
    }
    return $registers
}

# Give registers beside buffers a leaf of their own
# The tree builder hangs some registers of the gates' trees on nets that also drive buffers, where
# they were 1.1 ns early, and delay ahead of such a net would delay its whole subtree.
set mixed_nets {}
register_nets $clk_core_net
set mixed_index 0
foreach net $mixed_nets {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [net_registers $net] \
        -buffer_name clk_core_mixed_$mixed_index -net_name clk_core_mixed_$mixed_index
    incr mixed_index
}
puts "\[stage\] $mixed_index register groups moved off nets that also drive buffers"

# Take each driver of registers as a balance point
# These are the leaf buffers, the SRAM clock buffers and the leaves of the trees under the clock
# gates. The divider's source stands apart, since clk_cfg is judged on its own.
set balance_points {}
foreach net [register_nets $clk_core_net] {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] eq "clk_core_source_cfg_buffer"} {
        continue
    }
    if {[llength [net_registers $net]] == 0} {
        continue
    }
    set input [expr {[regexp {__sdlclkp_} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    lappend balance_points [list [$driver findITerm $input] $net]
}
puts "\[stage\] [llength $balance_points] balance points on clk_core"
set balance_buffers 0
for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack -max
    set latest {}
    foreach point $balance_points {
        lappend latest [tcl::mathfunc::max {*}[lmap pin [net_registers [lindex $point 1]] {latest_arrival $pin}]]
    }
    set target [tcl::mathfunc::max {*}$latest]
    set earliest [lindex $balance_points [lsearch -exact $latest [tcl::mathfunc::min {*}$latest]] 0]
    puts "\[stage\] balance round $round: latest arrivals [format %.3f [tcl::mathfunc::min {*}$latest]] ([[$earliest getInst] getName]) to [format %.3f $target] ns"
    set inserted 0
    foreach point $balance_points arrival $latest {
        set input [lindex $point 0]
        set inst [$input getInst]
        lassign [$inst getLocation] x y
        for {set stage 0} {$stage < int(($target - $arrival) / 0.17)} {incr stage} {
            set name [string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]]_delay_${round}_$stage
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
                -load_pins [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
            incr inserted
        }
    }
    incr balance_buffers $inserted
    if {$inserted == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "\[stage\] $balance_buffers delay buffers ahead of clk_core's leaves"

# Delay clk_rx and clk_tx to clk_core's insertion
# In the shift mode one test clock drives every tree, and clk_rx and clk_tx reached their registers
# 2.2 ns before clk_core, so hold repair put delay cells of 1.2 to 1.5 ns each on the input FIFO's
# read paths, which then missed setup by 7 ns at global routing. A chain of clkbuf_2 ahead of each
# one's source buffer brings its latest register to 0.1 ns under clk_core's latest, or, where
# clk_core is later, to 0.35 ns under the 3.5 ns limit, since the routed tree reaches the registers
# up to 0.25 ns later at ss than the placement's estimate that this stage times. Each stage is
# legalized and timed once inserted, and the next one goes in only where its delay still fits: a
# fixed 0.17 ns a stage overshot clk_rx by 0.085 ns, because the first stage, driven by the port, is
# slower, and stages timed where they were inserted, all on the source's site, came out 0.465 ns
# later once legalization had spread them over 40 um.
proc latest_register {clock} {
    sta::worst_slack -max
    set latest 0.0
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set latest [expr {max($latest, [latest_arrival $pin])}]
    }
    return $latest
}
sta::worst_slack -max
set core_latest [tcl::mathfunc::max {*}[lmap point $balance_points {tcl::mathfunc::max {*}[lmap pin [net_registers [lindex $point 1]] {latest_arrival $pin}]}]]
set port_target [expr {min($core_latest - 0.1, 3.5 - 0.35)}]
foreach port {clk_rx clk_tx} {
    set port_source ""
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        if {[$pin isInputSignal]} {
            set port_source [$pin getInst]
        }
    }
    lassign [$port_source getLocation] x y
    set start_latest [latest_register $port]
    set latest $start_latest
    set stage_delay 0.17
    set stages 0
    while {$latest + $stage_delay <= $port_target && $stages < 40} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [sta::find_pin "[$port_source getName]/A"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${port}_delay_$stages -net_name ${port}_delay_$stages
        incr stages
        detailed_placement
        estimate_parasitics -placement
        set delayed [latest_register $port]
        set stage_delay [expr {max(0.05, $delayed - $latest)}]
        set latest $delayed
    }
    puts "\[stage\] $port latest register at [format %.3f $start_latest] ns, $stages delay buffers ahead of its source bring it to [format %.3f $latest] ns for [format %.3f $port_target] ns"
}
detailed_placement
estimate_parasitics -placement

# Repair slew and capacitance on the built trees
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
puts "\[stage\] design repair in [expr {[clock seconds] - $start}] s"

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
write_db $env(BUILD)/4_1_cts_func.odb
puts "\[stage\] wrote 4_1_cts_func.odb"

# Baselard-PCP placement

set input_db 2_3_pdn.odb
source $env(PROJECT_ROOT)/flow/scripts/setup.tcl

# Keep repair off probe and low-power cells
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# Pad the tie cells
# A conb_1 beside some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Give each tie load its own tie cell
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Screen the congested regions
# Partial blockages screen the regions that overflowed at global routing during global placement
# only: the regamma evaluators and the output FIFO in the south-east, and the middle of the band's
# east half up to the band's top. On the 730.8 um band a
# five-iteration route overflowed by 21,259 units without them, 13,847 with the first alone and 5,979
# with all three. On the 765.3 um band the router's violations and the global route's overflow
# gathered in the degamma curve tables east of the aging-gain bank and in the regamma tables: their
# knot registers, the mux trees that read them and the gated clocks' delay chains. Screens of 65
# and 70 there took the global route from 1,159 to 728 overflow units (runs/closure.rst). With the
# 32-pair input FIFO the degamma tables were pressed between the screen at 65% west of them (x 560 to
# 1,150 um) and the one at 70% east of them, and the global route overflowed by 2,169 units; without
# the west screen they spread west and it overflowed by 1,204 (runs/mended.rst). Each entry is a box
# in um and the share of its sites that cells may fill; a screen takes that share of the placer's
# density in its box, and overlapping screens add.
set band_top 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] > [ord::microns_to_dbu 400]} {
        if {$band_top == 0 || [$box yMin] < $band_top} {
            set band_top [$box yMin]
        }
    }
}
set band_top [ord::dbu_to_microns $band_top]
set placement_screens [list \
    {2100 5.44 2948.14 600} 85 \
    {1750 120 2200 560} 70 \
    [list 1750 300 2400 $band_top] 88]
set screens {}
foreach {box density} $placement_screens {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x_min y_min x_max y_max
    set screen [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    $screen setMaxDensity $density
    lappend screens $screen
}

# Place globally
# Timing-driven placement is left off at this size, since its first update had spent over 20 minutes
# in repair, slack estimation and rebuffering on 8 threads. Repair follows placement instead.
# The placer spreads the cells evenly over the free rows (the uniform density), and routability
# inflation may raise the density by 0.08. At 0.04 the inflation stopped at the cap in its second
# round, and 0.08 took the global route's overflow from 22,326 to 20,135 units. At 0.12, and with the
# placer's own cap of 0.99, the FIFO storage packed so tightly that legalization failed (DPL-0036).
# At 0.75 the east end of the band overflowed at global routing.
set uniform_density [gpl::get_global_placement_uniform_density]
set max_density [expr {$uniform_density + 0.08}]
puts "\[stage\] uniform density [format %.3f $uniform_density], routability cap [format %.3f $max_density]"
set start [clock seconds]
global_placement -routability_driven -density $uniform_density -routability_max_density $max_density
puts "\[stage\] global placement in [expr {[clock seconds] - $start}] s"
foreach screen $screens {
    odb::dbBlockage_destroy $screen
}

# Buffer the ports
# buffer_ports skips inputs under case analysis, so those get a buffer of their own.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    if {[$net getITermCount] > 0} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
}

# Distribute the resets
# Left to repair_design, the core reset's 10,000 pins were buffered as one chain along the net's
# Steiner tree: 20 buf_16 in series, the last register reached 11 ns after the synchronizer, and
# recovery failed by 1.27 ns at global routing. Each reset synchronizer's output drives a tree
# instead, split four ways into regions of equal count, with a buf_8 at each region's middle pin and
# a buf_4 for each leaf of up to 32 pins within 150 um.
source $env(PROJECT_ROOT)/flow/scripts/regions.tcl
proc build_reset_tree {sinks input_net name} {
    set block [ord::get_db_block]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set leaf [expr {[llength $sinks] <= 32 && $extent <= [ord::microns_to_dbu 150]}]
    set master [expr {$leaf ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_8"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[middle_point $sinks]
    $buffer setPlacementStatus PLACED
    if {$leaf || [llength $sinks] < 8} {
        foreach sink $sinks {
            [lindex $sink 0] connect $net
        }
        return 1
    }
    set count 1
    set index 0
    foreach region [split_levels $sinks 2] {
        incr count [build_reset_tree $region $net ${name}_[incr index]]
    }
    return $count
}
foreach inst [$block getInsts] {
    if {![regexp {^(u_reset_[a-z]+)/u_test_mux$} [$inst getName] -> synchronizer]} {
        continue
    }
    set reset_net [[$inst findITerm X] getNet]
    set sinks [sink_list $reset_net]
    set buffers [build_reset_tree $sinks $reset_net ${synchronizer}_tree]
    puts "\[stage\] [$reset_net getName]: $buffers buffers to [llength $sinks] pins"
}

# Repair slew, capacitance and fanout
# CI places without the repairs (PLACE_REPAIR=0), since its checks judge constraints, taps and the
# floorplan, and the repairs take most of the stage's time.
set repair [expr {![info exists env(PLACE_REPAIR)] || $env(PLACE_REPAIR)}]
if {$repair} {
    set start [clock seconds]
    estimate_parasitics -placement
    repair_design
    puts "\[stage\] repair_design in [expr {[clock seconds] - $start}] s"
} else {
    puts "\[stage\] placed without repair"
}

# Legalize
set start [clock seconds]
detailed_placement
check_placement -verbose
puts "\[stage\] detailed placement in [expr {[clock seconds] - $start}] s"

# Stitch the scan chains
# The chains follow the legalized cells' places, and a second design repair buffers scan enable and
# the chain links. Stitched before the first repair, the chains kept that repair running for over
# 20 minutes instead of 9.
source $env(PROJECT_ROOT)/flow/scripts/stitch.tcl
set start [clock seconds]
if {$repair} {
    estimate_parasitics -placement
    repair_design
}
detailed_placement
check_placement -verbose
puts "\[stage\] scan repair and legalization in [expr {[clock seconds] - $start}] s"

# Repair setup on ideal clocks
# The worst paths after placement are wire-bound control fanouts and full-adder chains, which
# resizing and rebuffering close here while cells can still move; the tree stage repairs again.
if {$repair} {
    set start [clock seconds]
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
    detailed_placement
    puts "\[stage\] setup repair in [expr {[clock seconds] - $start}] s"
}

# Report the placed design
estimate_parasitics -placement
report_design_area
puts "\[stage\] worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# Write the placement
write_db $env(BUILD)/3_place.odb
write_verilog -remove_cells sky130_fd_sc_hd__tapvpwrvgnd_1 $env(BUILD)/3_place.v
puts "\[stage\] wrote 3_place.odb and 3_place.v"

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

# Place globally
# Timing-driven placement is left off at this size, since its first update had spent over 20 minutes
# in repair, slack estimation and rebuffering on 8 threads. Repair follows placement instead.
# The soft blockages over the channels leave the cells about 60% of the free rows (GPL-1004), so the
# target density sits just above that. Routability inflation is capped at 0.66: with the placer's
# own cap of 0.99 the FIFO storage packed so tightly that legalization failed (DPL-0036), and at
# 0.75 the east end of the band overflowed at global routing.
# Partial blockages screen the regions that overflowed at global routing during global placement
# only: the regamma evaluators and the output FIFO in the south-east, the band east of the aging-gain
# bank, and the middle of the band's east half. A five-iteration route overflowed by 21,259 units
# without them, 13,847 with the first alone and 5,979 with all three. Each entry is a box in um and
# the share of its sites that cells may fill.
set placement_screens {
    {2100 5.44 2948.14 600} 85
    {560 5.44 950 300} 80
    {1750 300 2400 736} 88
}
set screens {}
foreach {box density} $placement_screens {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x_min y_min x_max y_max
    set screen [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    $screen setMaxDensity $density
    lappend screens $screen
}
set start [clock seconds]
global_placement -routability_driven -density 0.62 -routability_max_density 0.66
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

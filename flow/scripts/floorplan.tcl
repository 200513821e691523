# Baselard-PCP floorplan

set input_db 1_synth.odb
source $env(PROJECT_ROOT)/flow/scripts/setup.tcl

# Find an SRAM by its wrapper instance
proc find_sram {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*/$wrapper/u_mem" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Measure the logic after scan and taps
# Scan replacement runs after the floorplan, so each flop counts here with the area of the scan
# flop that scan_replace picks for it, and the taps take one site in every two tap distances of row.
set scan_twins {dfxtp sdfxtp dfrtp sdfrbp dfstp sdfstp edfxtp sedfxbp}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^(.*__)([a-z]+)(_[0-9]+)$} [$master getName] -> prefix function drive] &&
        [dict exists $scan_twins $function]} {
        set master [[ord::get_db] findMaster $prefix[dict get $scan_twins $function]$drive]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_distance 14
set tap_share [expr {[ord::dbu_to_microns [$tap_master getWidth]] / (2.0 * $tap_distance)}]
puts "\[stage\] standard cells [format %.0f $cell_area] um2 after scan, taps [format %.1f [expr {100 * $tap_share}]]% of the rows"

# Size the core for the target utilization
# Utilization counts the cells and taps over the core less the macros and their halos. The trimmed
# netlist is sized at 43%, two points under the specification's 45% and inside the floorplan check's
# tolerance of three. At 45% its band was 730.8 um high, carried 61% of the global router's resources
# and left 75,054 violations after four detailed-routing iterations, while the 813.6 um band of the
# untrimmed netlist had routed clean.
set sram_master [[find_sram u_aging_r] getMaster]
set macro_width [ord::dbu_to_microns [$sram_master getWidth]]
set macro_height [ord::dbu_to_microns [$sram_master getHeight]]
set halo 10
set utilization 0.43
set free_area [expr {$cell_area / ($utilization - $tap_share)}]
set macro_area [expr {9 * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]

# Lay out the macro stack along the north edge
# Eight banks stand in two rows of four at the north edge: the stress banks above, the demura banks
# below, with the aging channel between the rows and a channel along the north edge. The aging-gain
# bank stands under the west end of the lower row. The logic below the stack is one band along the
# pin edge. The column gaps carry the upper row's nets past the lower row, so the width is set from
# the gaps and the height from the core area. The aging channel carries only the stress banks' dout1
# and the channel above the aging-gain bank only the west demura bank's port 0, so both are 40 um,
# and the band gets the rest: at 80 and 60 um the band was 689 um and overflowed at global routing.
# The column gaps are 70 um: at 50 um they lacked the capacity for the stress banks' nets, which the
# global route then put over the demura banks, on edges the macros leave no capacity (981 overflow
# units at 50 um, 334 at 70 um, runs/mended.rst, section Column gaps and repeaters).
set edge_channel 30
set column_gap 70
set north_channel 40
set aging_channel 40
set island_gap 40
set core_area [expr {$free_area + $macro_area}]
set core_width [expr {4 * $macro_width + 3 * $column_gap + 2 * $edge_channel}]
set core_height [expr {$core_area / $core_width}]

# Keep the core inside the die
# The rails on the core's edge rows reach 0.24 um past the core, so the die adds a margin.
set core_margin_x 5.52
set core_margin_y 5.44
set site_width 0.46
set row_height 2.72
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]

# Put each macro row's top edge 0.8 um above a multiple of 6.9 um
# Rows of SRAMs with their top edges there routed clean in this kit, and others overflowed. The row
# is asked for half a met3 pitch low, since place_macro then moves it up onto the 0.68 um track grid.
proc snap_row {y height} {
    return [expr {6.9 * round(($y + $height - 0.8) / 6.9) + 0.8 - $height - 0.34}]
}
set upper_y [snap_row [expr {$core_margin_y + $core_height - $north_channel - $macro_height}] $macro_height]
set lower_y [snap_row [expr {$upper_y - $aging_channel - $macro_height}] $macro_height]
set island_y [snap_row [expr {$lower_y - $island_gap - $macro_height}] $macro_height]
set core_height [expr {$upper_y + $macro_height + $north_channel - $core_margin_y}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts "\[stage\] outline [format "%.2f x %.2f" $die_width $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]], column gaps $column_gap um"
puts "\[stage\] band [format %.1f [expr {$lower_y - $core_margin_y}]] um, aging channel [format %.1f [expr {$upper_y - $lower_y - $macro_height}]] um, north channel [format %.1f [expr {$core_margin_y + $core_height - $upper_y - $macro_height}]] um"

# Create the core and its tracks
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]" \
    -site unithd
source $env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# Set the macro columns and rows
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$core_margin_x + $edge_channel + $column * ($macro_width + $column_gap)}]
}
set row_y [list $island_y $lower_y $upper_y]

# Place the SRAMs
# The stress banks are mirrored about x, so that dout1 faces the aging channel and port 0's data
# the north channel, while both ports' addresses stay on the east and west faces in the gaps, and
# all of them reach the stress lanes in the band through the column gaps. The demura banks face port 0 onto the band. The west one is mirrored about y, so that its
# pins open onto the channel above the aging-gain bank nearer that channel's east end.
set sram_places {
    u_aging_gain         0 0 R0
    u_demura_gain_even   0 1 MY
    u_demura_gain_odd    1 1 R0
    u_demura_offset_even 2 1 R0
    u_demura_offset_odd  3 1 R0
    u_aging_r            0 2 MX
    u_aging_g            1 2 MX
    u_aging_b            2 2 MX
    u_aging_w            3 2 MX
}
foreach {wrapper column row orient} $sram_places {
    set inst [find_sram $wrapper]
    set x [lindex $column_x $column]
    set y [lindex $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set top [ord::dbu_to_microns [$box yMax]]
    puts "\[stage\] $wrapper [$inst getOrient] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]), top edge [format %.2f [expr {$top - 6.9 * floor($top / 6.9)}]] um above a multiple of 6.9"
}

# Cut rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep logic out of the channels in the stack
# The column gaps, the edge channels, the aging channel, the channel above the aging-gain bank and
# the north channel carry the macros' nets, so soft blockages keep the global placer out of them.
# Logic in the aging channel drew wires straight across the lower row, which overflowed there.
set stack_bottom [lindex $row_y 1]
set stack_top [expr {[lindex $row_y 2] + $macro_height}]
set island_top [expr {[lindex $row_y 0] + $macro_height}]
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
set channels {}
for {set column 0} {$column < 3} {incr column} {
    set x_min [expr {[lindex $column_x $column] + $macro_width}]
    lappend channels [list $x_min $stack_bottom [expr {$x_min + $column_gap}] $stack_top]
}
lappend channels [list $core_margin_x [lindex $row_y 0] [lindex $column_x 0] $stack_top]
lappend channels [list [expr {[lindex $column_x 3] + $macro_width}] $stack_bottom $core_right $stack_top]
lappend channels [list $core_margin_x [expr {$stack_bottom + $macro_height}] $core_right [lindex $row_y 2]]
lappend channels [list [lindex $column_x 0] $island_top [expr {[lindex $column_x 0] + $macro_width}] $stack_bottom]
lappend channels [list $core_margin_x $stack_top $core_right $core_top]
foreach channel $channels {
    lassign [lmap value $channel {ord::microns_to_dbu $value}] x_min y_min x_max y_max
    set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    $blockage setSoft
    puts "\[stage\] soft blockage [lmap value $channel {format %.2f $value}]"
}

# Place the pins on the south edge
# Groups run west to east in the order of the pin-order table, with a gap of eight pitches between
# groups, each pin on the met2 track nearest its slot and inside the die.
set pin_table [open $env(PROJECT_ROOT)/flow/pin_order.csv]
gets $pin_table
set pins {}
set groups {}
while {[gets $pin_table line] >= 0} {
    lassign [split $line ,] group pin
    if {$group ni $groups} {
        lappend groups $group
    }
    lappend pins [list $group $pin]
}
close $pin_table

set group_gap 8
set slots [expr {[llength $pins] + $group_gap * ([llength $groups] - 1)}]
set pin_pitch [expr {($die_width - 2 * ($core_margin_x + $edge_channel)) / $slots}]
set track_pitch 0.46
set track_offset 0.23
set slot 0
set previous_group [lindex $pins 0 0]
foreach entry $pins {
    lassign $entry group pin
    if {$group ne $previous_group} {
        incr slot $group_gap
        set previous_group $group
    }
    set x [expr {$core_margin_x + $edge_channel + ($slot + 0.5) * $pin_pitch}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer met2 -location [list $x 1.0] -pin_size {0.28 2.0} -placed_status
    incr slot
}
puts "\[stage\] [llength $pins] pins on the south edge, pitch [format %.2f $pin_pitch] um"

# Insert tap cells
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Write the floorplan
write_db $env(BUILD)/2_1_floorplan.odb
puts "\[stage\] wrote 2_1_floorplan.odb"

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
# Utilization counts the cells and taps over the core less the macros and their halos.
set sram_master [[find_sram u_aging_r] getMaster]
set macro_width [ord::dbu_to_microns [$sram_master getWidth]]
set macro_height [ord::dbu_to_microns [$sram_master getHeight]]
set halo 10
set utilization 0.45
set aspect_ratio 1.6
set free_area [expr {$cell_area / ($utilization - $tap_share)}]
set macro_area [expr {9 * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set core_width [expr {sqrt(($free_area + $macro_area) * $aspect_ratio)}]
set core_height [expr {($free_area + $macro_area) / $core_width}]

# Share the free width between the two column channels
set edge_channel 30
set column_channel [expr {round(($core_width - 2 * $edge_channel - 3 * $macro_width) / 2)}]
set die_width [expr {2 * $edge_channel + 3 * $macro_width + 2 * $column_channel}]

# Share the free height as the first outline did
# The south band, the aging channel and the upper channel keep the proportions 116 : 100 : 60.
set free_height [expr {$core_height - 3 * $macro_height - $edge_channel}]
set south_band [expr {$free_height * 116 / 276}]
set aging_channel [expr {$free_height * 100 / 276}]
set upper_channel [expr {$free_height * 60 / 276}]

# Put each macro row's top edge 0.8 um above a multiple of 6.9 um
# Rows of SRAMs with their top edges there routed clean in this kit, and others overflowed. The row
# is asked for half a met3 pitch low, since place_macro then moves it up onto the 0.68 um track grid.
proc snap_row {y height} {
    return [expr {6.9 * round(($y + $height - 0.8) / 6.9) + 0.8 - $height - 0.34}]
}
set row_y [list [snap_row $south_band $macro_height]]
lappend row_y [snap_row [expr {[lindex $row_y 0] + $macro_height + $aging_channel}] $macro_height]
lappend row_y [snap_row [expr {[lindex $row_y 1] + $macro_height + $upper_channel}] $macro_height]
set die_height [expr {[lindex $row_y 2] + $macro_height + $edge_channel}]

# Round the outline up to whole sites and rows
set site_width 0.46
set row_height 2.72
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
puts "\[stage\] outline [format "%.2f x %.2f" $die_width $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]], column channels $column_channel um"
puts "\[stage\] south band [format %.1f [lindex $row_y 0]] um, aging channel [format %.1f [expr {[lindex $row_y 1] - [lindex $row_y 0] - $macro_height}]] um, upper channel [format %.1f [expr {[lindex $row_y 2] - [lindex $row_y 1] - $macro_height}]] um"

# Create the core and its tracks
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site unithd
source $env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# Set the macro columns
set column_x [list \
    $edge_channel \
    [expr {$edge_channel + $macro_width + $column_channel}] \
    [expr {$edge_channel + 2 * ($macro_width + $column_channel)}]]

# Place the SRAMs
# Rows 1 and 2 of the centre and east columns hold the aging banks, with dout1 facing the aging
# channel between them (row 2 mirrored about x). The west column is mirrored about y and the north
# row kept upright, so that port 0's south and west faces open onto the wide channels.
set sram_places {
    u_aging_r            1 0 R0
    u_aging_g            2 0 R0
    u_aging_b            1 1 MX
    u_aging_w            2 1 MX
    u_demura_gain_even   0 0 MY
    u_demura_gain_odd    0 1 MY
    u_demura_offset_even 0 2 MY
    u_demura_offset_odd  1 2 R0
    u_aging_gain         2 2 R0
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

# Keep logic out of the channel mouths
# The placer fills the crossings of the vertical channels with the aging and upper channels, and
# routing then overflows there, so soft blockages keep the global placer out of them.
set mouths {}
foreach column {1 2} {
    set x_min [expr {[lindex $column_x $column] - $column_channel}]
    set x_max [lindex $column_x $column]
    lappend mouths [list $x_min [expr {[lindex $row_y 0] + $macro_height}] $x_max [lindex $row_y 1]]
    lappend mouths [list $x_min [expr {[lindex $row_y 1] + $macro_height}] $x_max [lindex $row_y 2]]
}
foreach mouth $mouths {
    lassign [lmap value $mouth {ord::microns_to_dbu $value}] x_min y_min x_max y_max
    set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    $blockage setSoft
    puts "\[stage\] soft blockage [lmap value $mouth {format %.2f $value}]"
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
set pin_pitch [expr {($die_width - 2 * $edge_channel) / $slots}]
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
    set x [expr {$edge_channel + ($slot + 0.5) * $pin_pitch}]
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

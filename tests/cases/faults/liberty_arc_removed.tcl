# This is a deliberate test bug. The faults check of sign-off plants it in a copy of the project.
# It removes the clock-to-output arc of tx_valid from the slow corner's timing model, so the top
# would see tx_valid as an output without timing. The model check must fail on it.

# Find the model
set views [expr {$argc > 0 ? [lindex $argv 0] : "build/flow/views"}]
set model [file join $views baselard_pcp_ss_100C_1v60.lib]
set file [open $model]
set text [read $file]
close $file

# Find the pin group of tx_valid
set start [string first {pin("tx_valid")} $text]
if {$start < 0} {
    puts "liberty_arc_removed: no pin tx_valid in $model"
    exit 1
}

# Cut its timing group from clk_tx
# The group is the first timing() after the pin, and it must be the clock-to-output arc.
set group [string first "timing()" $text $start]
set depth 0
set end $group
foreach character [split [string range $text $group end] ""] {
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
set arc [string range $text $group $end]
if {![regexp {related_pin\s*:\s*"clk_tx"} $arc] || ![regexp {timing_type\s*:\s*rising_edge} $arc]} {
    puts "liberty_arc_removed: the first arc of tx_valid is not its clock-to-output arc"
    exit 1
}
set file [open $model w]
puts -nonewline $file [string replace $text $group $end ""]
close $file
puts "liberty_arc_removed: removed the clk_tx arc of tx_valid from $model"

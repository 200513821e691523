# Baselard-PCP timing report

set input_db 3_place.odb
source $env(PROJECT_ROOT)/flow/scripts/setup.tcl
estimate_parasitics -placement
file mkdir $env(BUILD)/reports
set summary [open $env(BUILD)/reports/timing.rpt w]

# Sum the paths of one group at one corner
proc group_slack {label selection scene path_delay} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths {*}$selection -scenes $scene -path_delay $path_delay \
                          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        return [format "%-18s %-13s %-4s %10s" $label $scene $path_delay "no paths"]
    }
    return [format "%-18s %-13s %-4s WNS %8.3f ns  TNS %10.3f ns  failing %d" \
                $label $scene $path_delay $worst $total $failing]
}

# Summarize each clock, the crossings and the asynchronous checks
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock] [list -path_group [get_name $clock]]
}
foreach {from to} {clk_rx clk_core clk_core clk_rx clk_core clk_tx clk_tx clk_core} {
    lappend groups "$from>$to" [list -from [get_clocks $from] -to [get_clocks $to]]
}
lappend groups asynchronous {-path_group asynchronous}
foreach {scene path_delay} {ss_100C_1v60 max ff_n40C_1v95 min ss_100C_1v60 min} {
    foreach {label selection} $groups {
        set line [group_slack $label $selection $scene $path_delay]
        puts $summary $line
        puts "\[stage\] $line"
    }
}
close $summary

# Write the worst paths
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $env(BUILD)/reports/setup_ss.rpt
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $env(BUILD)/reports/hold_ff.rpt

# List the worst paths with the units they cross
# A unit is the first two levels of a cell's hierarchical name. Cells that the flow added at the top
# count as top, and the block's own pins as port.
proc list_paths {title scene path_delay count} {
    set lines [list "$title"]
    set path_ends [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count $count \
                       -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
        set path [$path_end path]
        set start [get_full_name [[$path start_path] pin]]
        set end [get_full_name [$path_end pin]]
        set units {}
        set pins [lreverse [$path pins]]
        set pins [lrange $pins [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start] end]
        foreach pin $pins {
            set levels [split [get_full_name $pin] /]
            set unit [expr {[llength $levels] == 1 ? "port" : [join [lrange $levels 0 end-2] /]}]
            set unit [expr {$unit eq "" ? "top" : [join [lrange [split $unit /] 0 1] /]}]
            if {[lindex $units end] ne $unit} {
                lappend units $unit
            }
        }
        set clocks ""
        catch {set clocks " [get_name [$path_end target_clk]]"}
        lappend lines [format "%8.3f ns%s  %s -> %s, %d pins" [expr {[$path_end slack] * 1e9}] $clocks $start $end [llength $pins]]
        lappend lines "            units: [join $units { > }]"
    }
    return [join $lines "\n"]
}
set worst [open $env(BUILD)/reports/worst_paths.rpt w]
puts $worst [list_paths "Worst setup paths at ss_100C_1v60" ss_100C_1v60 max 10]
puts $worst ""
puts $worst [list_paths "Worst hold paths at ff_n40C_1v95" ff_n40C_1v95 min 10]
close $worst

# Check the constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(BUILD)/reports/electrical.rpt
check_setup -verbose > $env(BUILD)/reports/check_setup.rpt
# Write the placement for the layout picture
write_def $env(BUILD)/3_place.def
puts "\[stage\] reports in build/flow/reports"

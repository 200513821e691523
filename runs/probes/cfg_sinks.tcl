# Probe: list clk_cfg's register clock pins by arrival at one corner, with the buffers that drive each
# Run: CLOCK_CHECK_DB=... CLOCK_CHECK_SPEF_DIR=... PROBE_CORNER=ss_100C_1v60 openroad -exit runs/probes/cfg_sinks.tcl
# It loads the design as scripts/clock_check.tcl does; it is a probe, not a check of the flow.
set corner $env(PROBE_CORNER)
define_corners $corner
read_liberty -corner $corner $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $env(SRAM_LIB)
read_db $env(CLOCK_CHECK_DB)
set ::clock_tree_built 1
read_sdc $env(PROJECT_ROOT)/constraints/baselard_pcp_func.sdc
source $env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $env(PROJECT_ROOT)/flow/scripts/layer_rc.tcl
if {[info exists env(CLOCK_CHECK_SPEF_DIR)]} {
    set spef [file join $env(CLOCK_CHECK_SPEF_DIR) baselard_pcp_$corner.spef]
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
} else {
    estimate_parasitics -placement
}
sta::worst_slack -max
set clock [expr {[info exists env(PROBE_CLOCK)] ? $env(PROBE_CLOCK) : "clk_cfg"}]
set rows {}
foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set vertex [lindex [$pin vertices] 0]
    set early ""
    set late ""
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                if {$side eq "min"} { set early [expr {[$path arrival] * 1e9}] } else { set late [expr {[$path arrival] * 1e9}] }
            }
        }
        $paths finish
    }
    if {$early eq "" || $late eq ""} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    set chain {}
    set net [$iterm getNet]
    for {set i 0} {$i < 6} {incr i} {
        if {$net eq "NULL" || $net eq ""} { break }
        set drv [$net getFirstOutput]
        if {$drv eq "NULL" || $drv eq ""} { break }
        set inst [$drv getInst]
        lassign [$inst getLocation] x y
        lappend chain "[$inst getName]([[$inst getMaster] getName],[format %.0f,%.0f [expr {$x/1000.0}] [expr {$y/1000.0}]],fo[llength [$net getITerms]])"
        set in [$inst findITerm A]
        if {$in eq "NULL" || $in eq ""} { set in [$inst findITerm A0] }
        if {$in eq "NULL" || $in eq ""} { break }
        set net [$in getNet]
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend rows [list [expr {($early + $late) / 2.0}] $early $late [get_full_name $pin] [format %.0f,%.0f [expr {$x/1000.0}] [expr {$y/1000.0}]] $chain]
}
set rows [lsort -real -index 0 $rows]
puts "probe: $clock $corner [llength $rows] sinks"
foreach row [concat [lrange $rows 0 9] [list ...] [lrange $rows end-9 end]] {
    if {$row eq "..."} { puts "probe: ..."; continue }
    lassign $row mid early late name loc chain
    puts [format "probe: %.3f %.3f %.3f %s at %s" $mid $early $late $name $loc]
    puts "probe:     [join $chain { <- }]"
}

# Baselard-PCP scan replacement

set input_db 2_1_floorplan.odb
source $env(PROJECT_ROOT)/flow/scripts/setup.tcl

# Count the flops before
proc count_flops {} {
    set counts [dict create plain 0 scan 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {__sdf|__sedf} $name]} {
            dict incr counts scan
        } elseif {[regexp {__df|__edf} $name]} {
            dict incr counts plain
        }
    }
    return $counts
}
puts "\[stage\] flops before: [count_flops]"

# Replace flops with scan flops
# Chains are stitched after placement, so only the cells change here and the scan ports stay as
# the RTL declares them.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
puts "\[stage\] flops after: [count_flops]"

# Write the scan netlist
write_db $env(BUILD)/2_2_scan.odb
puts "\[stage\] wrote 2_2_scan.odb"

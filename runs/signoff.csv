name,figure,value
baselard_pcp,bench_mpixels_per_s,164.91
baselard_pcp,cell_area_um2,1.19341e+06
baselard_pcp,core_area_um2,5.20255e+06
baselard_pcp,die_area_um2,5.25421e+06
baselard_pcp,excepted_endpoints,690
baselard_pcp,exceptions,13
baselard_pcp,hold_slack_ns,-2.32949
baselard_pcp,max_delays_ns,12.121
baselard_pcp,period_ns,12.121
baselard_pcp,power_mw,186.913
baselard_pcp,setup_slack_ns,-2.14263
baselard_pcp,synth_cells,116669
baselard_pcp,timed_endpoints,79719
baselard_pcp,wire_length_um,6.00411e+06

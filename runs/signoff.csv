name,figure,value
baselard_pcp,bench_mpixels_per_s,164.91
baselard_pcp,cell_area_um2,1.10307e+06
baselard_pcp,core_area_um2,4.93842e+06
baselard_pcp,die_area_um2,4.98909e+06
baselard_pcp,excepted_endpoints,692
baselard_pcp,exceptions,15
baselard_pcp,hold_slack_ns,-0.742663
baselard_pcp,max_delays_ns,12.121
baselard_pcp,period_ns,12.121
baselard_pcp,power_mw,191.784
baselard_pcp,setup_slack_ns,-1.80348
baselard_pcp,synth_cells,100034
baselard_pcp,timed_endpoints,78220
baselard_pcp,wire_length_um,7.04057e+06

name,figure,value
baselard_pcp,bench_mpixels_per_s,164.91
baselard_pcp,cell_area_um2,1.14141e+06
baselard_pcp,core_area_um2,5.10411e+06
baselard_pcp,die_area_um2,5.15567e+06
baselard_pcp,excepted_endpoints,694
baselard_pcp,exceptions,15
baselard_pcp,hold_slack_ns,-0.161785
baselard_pcp,max_delays_ns,12.121
baselard_pcp,period_ns,12.121
baselard_pcp,power_mw,197.841
baselard_pcp,setup_slack_ns,-1.37675
baselard_pcp,synth_cells,108706
baselard_pcp,timed_endpoints,85296
baselard_pcp,wire_length_um,6.3688e+06

name,figure,value
nith_pol,bench_carried_mdps,108.11
nith_pol,bench_mbist_cycles,6105
nith_pol,bench_offered_mdps,108.03
nith_pol,bench_throughput_mdps,120
nith_pol,cell_area_um2,894174
nith_pol,core_area_um2,7.53475e+06
nith_pol,die_area_um2,7.66659e+06
nith_pol,excepted_endpoints,18958
nith_pol,exceptions,29
nith_pol,hold_slack_ns,0.035399
nith_pol,max_delays_ns,48.333
nith_pol,period_ns,8.333
nith_pol,power_mw,90.621
nith_pol,setup_slack_ns,0.086577
nith_pol,synth_cells,27611
nith_pol,timed_endpoints,80698
nith_pol,wire_length_um,3.27901e+06
pol_part,bench_latency_cycles,9
pol_part,cell_area_um2,428659
pol_part,core_area_um2,1.37077e+06
pol_part,die_area_um2,1.42167e+06
pol_part,excepted_endpoints,0
pol_part,exceptions,3
pol_part,hold_slack_ns,0.082436
pol_part,period_ns,8.333
pol_part,power_mw,17.2353
pol_part,setup_slack_ns,0.086746
pol_part,synth_cells,20718
pol_part,timed_endpoints,27758
pol_part,wire_length_um,1.74979e+06

name,figure,value
gregale,bench_events_per_core_cycle,1
gregale,bench_steady_end_ns,204220
gregale,bench_steady_start_ns,28010.4
gregale,bench_sustained_mevents_per_s,100
gregale,cell_area_um2,698504
gregale,core_area_um2,3.99104e+06
gregale,die_area_um2,7.6176e+06
gregale,excepted_endpoints,10300
gregale,exceptions,22
gregale,hold_slack_ns,0.064166
gregale,max_delays_ns,15
gregale,period_ns,8.695
gregale,power_mw,121.382
gregale,setup_slack_ns,0.25465
gregale,synth_cells,40608
gregale,timed_endpoints,50748
gregale,wire_length_um,3.31165e+06
gregale_eco1,bench_events_per_core_cycle,1
gregale_eco1,bench_steady_end_ns,204220
gregale_eco1,bench_steady_start_ns,28010.4
gregale_eco1,bench_sustained_mevents_per_s,100
gregale_eco1,cell_area_um2,679219
gregale_eco1,core_area_um2,3.99104e+06
gregale_eco1,die_area_um2,7.6176e+06
gregale_eco1,excepted_endpoints,10152
gregale_eco1,exceptions,22
gregale_eco1,hold_slack_ns,0.070953
gregale_eco1,max_delays_ns,15
gregale_eco1,period_ns,8.695
gregale_eco1,power_mw,121.856
gregale_eco1,setup_slack_ns,0.210703
gregale_eco1,synth_cells,40760
gregale_eco1,timed_endpoints,50562
gregale_eco1,wire_length_um,3.32927e+06

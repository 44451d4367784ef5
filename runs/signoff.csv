name,figure,value
petrolina_vbi,bench_cycle_a_ns,35258
petrolina_vbi,bench_cycle_b_ns,39608
petrolina_vbi,bench_status_latency_cycles,9
petrolina_vbi,cell_area_um2,1.39383e+06
petrolina_vbi,core_area_um2,3.85521e+06
petrolina_vbi,die_area_um2,6.89325e+06
petrolina_vbi,die_squareness_um,0
petrolina_vbi,excepted_endpoints,1916
petrolina_vbi,exceptions,40
petrolina_vbi,hold_slack_ns,0.089902
petrolina_vbi,max_delays_ns,70.553
petrolina_vbi,multicycles,3
petrolina_vbi,period_ns,5.555
petrolina_vbi,power_mw,129.342
petrolina_vbi,setup_slack_ns,0.085909
petrolina_vbi,synth_cells,58309
petrolina_vbi,timed_endpoints,101444
petrolina_vbi,wire_length_um,6.58497e+06
petrolina_vbi_eco,bench_cycle_a_ns,35258
petrolina_vbi_eco,bench_cycle_b_ns,39608
petrolina_vbi_eco,bench_status_latency_cycles,9
petrolina_vbi_eco,cell_area_um2,1.39558e+06
petrolina_vbi_eco,core_area_um2,3.85521e+06
petrolina_vbi_eco,die_area_um2,6.89325e+06
petrolina_vbi_eco,die_squareness_um,0
petrolina_vbi_eco,excepted_endpoints,1912
petrolina_vbi_eco,exceptions,40
petrolina_vbi_eco,hold_slack_ns,0.0385
petrolina_vbi_eco,max_delays_ns,74.997
petrolina_vbi_eco,multicycles,3
petrolina_vbi_eco,period_ns,6.666
petrolina_vbi_eco,power_mw,150.205
petrolina_vbi_eco,setup_slack_ns,0.316136
petrolina_vbi_eco,synth_cells,58850
petrolina_vbi_eco,timed_endpoints,100598
petrolina_vbi_eco,wire_length_um,6.68806e+06

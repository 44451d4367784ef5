name,figure,value
petrolina_vbi,bench_cycle_a_ns,35258
petrolina_vbi,bench_cycle_b_ns,39608
petrolina_vbi,bench_status_latency_cycles,9
petrolina_vbi,cell_area_um2,1.39554e+06
petrolina_vbi,core_area_um2,3.85521e+06
petrolina_vbi,die_area_um2,6.89325e+06
petrolina_vbi,die_squareness_um,0
petrolina_vbi,excepted_endpoints,1912
petrolina_vbi,exceptions,39
petrolina_vbi,hold_slack_ns,0.0385
petrolina_vbi,max_delays_ns,74.997
petrolina_vbi,multicycles,3
petrolina_vbi,period_ns,6.666
petrolina_vbi,power_mw,150.196
petrolina_vbi,setup_slack_ns,0.316136
petrolina_vbi,synth_cells,58887
petrolina_vbi,timed_endpoints,100598
petrolina_vbi,wire_length_um,6.68805e+06

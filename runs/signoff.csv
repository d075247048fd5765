name,figure,value
sqm_chip,bench_bist_cycles_buffers,34932
sqm_chip,bench_bist_cycles_engines,16155
sqm_chip,bench_slot_cycles,558
sqm_chip,cell_area_um2,259784
sqm_chip,core_area_um2,2.86774e+06
sqm_chip,die_area_um2,5.92163e+06
sqm_chip,excepted_endpoints,1186
sqm_chip,exceptions,28
sqm_chip,hold_slack_ns,0.089632
sqm_chip,max_delays_ns,73.964
sqm_chip,multicycles,3
sqm_chip,period_ns,6.982
sqm_chip,power_mw,32.5742
sqm_chip,setup_slack_ns,0.347783
sqm_chip,synth_cells,9246
sqm_chip,timed_endpoints,17903
sqm_chip,wire_length_um,1.07032e+06
sqm_engine,bench_bist_cycles_buffers,34932
sqm_engine,bench_bist_cycles_engines,16155
sqm_engine,bench_slot_cycles,558
sqm_engine,cell_area_um2,373153
sqm_engine,core_area_um2,939115
sqm_engine,die_area_um2,950873
sqm_engine,excepted_endpoints,0
sqm_engine,exceptions,3
sqm_engine,hold_slack_ns,0.07672
sqm_engine,period_ns,6.982
sqm_engine,power_mw,12.8231
sqm_engine,setup_slack_ns,0.235203
sqm_engine,synth_cells,17359
sqm_engine,timed_endpoints,21748
sqm_engine,wire_length_um,1.1694e+06

name,figure,value
sqm_chip,bench_slot_cycles,558
sqm_chip,cell_area_um2,196813
sqm_chip,core_area_um2,2.66656e+06
sqm_chip,die_area_um2,5.63094e+06
sqm_chip,excepted_endpoints,5138
sqm_chip,exceptions,31
sqm_chip,hold_slack_ns,0.064356
sqm_chip,max_delays_ns,73.964
sqm_chip,multicycles,3
sqm_chip,period_ns,6.982
sqm_chip,power_mw,31.2381
sqm_chip,setup_slack_ns,0.246919
sqm_chip,synth_cells,6879
sqm_chip,timed_endpoints,12160
sqm_chip,wire_length_um,753403
sqm_engine,bench_slot_cycles,558
sqm_engine,cell_area_um2,329742
sqm_engine,core_area_um2,877066
sqm_engine,die_area_um2,888311
sqm_engine,excepted_endpoints,0
sqm_engine,exceptions,2
sqm_engine,hold_slack_ns,0.08317
sqm_engine,period_ns,6.982
sqm_engine,power_mw,12.463
sqm_engine,setup_slack_ns,0.287186
sqm_engine,synth_cells,15365
sqm_engine,timed_endpoints,17246
sqm_engine,wire_length_um,967271

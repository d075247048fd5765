name,figure,value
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

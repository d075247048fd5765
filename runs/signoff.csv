name,figure,value
sqm_chip,bench_slot_cycles,558
sqm_chip,cell_area_um2,201152
sqm_chip,core_area_um2,2.56871e+06
sqm_chip,die_area_um2,5.48834e+06
sqm_chip,excepted_endpoints,5134
sqm_chip,exceptions,31
sqm_chip,hold_slack_ns,0.101653
sqm_chip,max_delays_ns,73.964
sqm_chip,multicycles,3
sqm_chip,period_ns,6.982
sqm_chip,power_mw,31.9426
sqm_chip,setup_slack_ns,0.303659
sqm_chip,synth_cells,6879
sqm_chip,timed_endpoints,12158
sqm_chip,wire_length_um,789156
sqm_engine,bench_slot_cycles,558
sqm_engine,cell_area_um2,340859
sqm_engine,core_area_um2,836881
sqm_engine,die_area_um2,847821
sqm_engine,excepted_endpoints,0
sqm_engine,exceptions,2
sqm_engine,hold_slack_ns,0.106756
sqm_engine,period_ns,6.982
sqm_engine,power_mw,12.6727
sqm_engine,setup_slack_ns,0.235291
sqm_engine,synth_cells,15365
sqm_engine,timed_endpoints,17246
sqm_engine,wire_length_um,975187

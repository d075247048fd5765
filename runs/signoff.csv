name,figure,value
sqm_chip,bench_slot_cycles,558
sqm_chip,cell_area_um2,193640
sqm_chip,core_area_um2,2.56871e+06
sqm_chip,die_area_um2,5.48834e+06
sqm_chip,excepted_endpoints,5138
sqm_chip,exceptions,30
sqm_chip,hold_slack_ns,0.074763
sqm_chip,max_delays_ns,73.964
sqm_chip,multicycles,3
sqm_chip,period_ns,6.982
sqm_chip,power_mw,31.4403
sqm_chip,setup_slack_ns,0.231284
sqm_chip,synth_cells,6879
sqm_chip,timed_endpoints,14065
sqm_chip,wire_length_um,768163
sqm_engine,bench_slot_cycles,558
sqm_engine,cell_area_um2,337339
sqm_engine,core_area_um2,836881
sqm_engine,die_area_um2,847821
sqm_engine,excepted_endpoints,0
sqm_engine,exceptions,1
sqm_engine,hold_slack_ns,0.101942
sqm_engine,period_ns,6.982
sqm_engine,power_mw,12.5566
sqm_engine,setup_slack_ns,0.294989
sqm_engine,synth_cells,15365
sqm_engine,timed_endpoints,20035
sqm_engine,wire_length_um,974949

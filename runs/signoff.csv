name,figure,value
quad_engine,bench_cycles,13656
quad_engine,cell_area_um2,525880
quad_engine,core_area_um2,1.69221e+06
quad_engine,die_area_um2,1.74973e+06
quad_engine,excepted_endpoints,2634
quad_engine,exceptions,6
quad_engine,hold_slack_ns,0.088016
quad_engine,max_delays_ns,8.695
quad_engine,period_ns,8.695
quad_engine,power_mw,23.1396
quad_engine,setup_slack_ns,0.717222
quad_engine,synth_cells,24006
quad_engine,timed_endpoints,20367
quad_engine,wire_length_um,1.79585e+06

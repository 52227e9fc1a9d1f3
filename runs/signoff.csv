name,figure,value
helix_finder,bench_burst_q3_cycles,357
helix_finder,bench_cycles,7307
helix_finder,bench_hits_per_kcycle,2000
helix_finder,cell_area_um2,983664
helix_finder,core_area_um2,1.07787e+07
helix_finder,die_area_um2,1.09564e+07
helix_finder,excepted_endpoints,9256
helix_finder,exceptions,15
helix_finder,hold_slack_ns,0.153546
helix_finder,max_delays_ns,13.695
helix_finder,period_ns,8.695
helix_finder,power_mw,127.106
helix_finder,setup_slack_ns,0.015069
helix_finder,synth_cells,27626
helix_finder,timed_endpoints,47781
helix_finder,wire_length_um,3.6531e+06
quad_engine,bench_cycles,13513
quad_engine,bench_engine_band_found_pct,100
quad_engine,cell_area_um2,854129
quad_engine,core_area_um2,2.36866e+06
quad_engine,die_area_um2,2.43665e+06
quad_engine,excepted_endpoints,3672
quad_engine,exceptions,6
quad_engine,hold_slack_ns,0.110059
quad_engine,max_delays_ns,8.695
quad_engine,period_ns,8.695
quad_engine,power_mw,33.7292
quad_engine,setup_slack_ns,0.324696
quad_engine,synth_cells,43878
quad_engine,timed_endpoints,30171
quad_engine,wire_length_um,2.44346e+06

name,figure,value
helix_finder,bench_band_found_pct,100
helix_finder,bench_burst_q3_cycles,357
helix_finder,bench_cycles,7373
helix_finder,bench_hits_per_kcycle,2000
helix_finder,cell_area_um2,1.0598e+06
helix_finder,core_area_um2,1.25349e+07
helix_finder,die_area_um2,1.27269e+07
helix_finder,excepted_endpoints,10382
helix_finder,exceptions,15
helix_finder,hold_slack_ns,0.154275
helix_finder,max_delays_ns,12.639
helix_finder,period_ns,8.695
helix_finder,power_mw,175.814
helix_finder,setup_slack_ns,0.413454
helix_finder,synth_cells,30986
helix_finder,timed_endpoints,50529
helix_finder,wire_length_um,3.97274e+06
quad_engine,bench_cycles,13513
quad_engine,bench_engine_band_found_pct,100
quad_engine,cell_area_um2,867858
quad_engine,core_area_um2,1.98494e+06
quad_engine,die_area_um2,2.04721e+06
quad_engine,excepted_endpoints,3672
quad_engine,exceptions,6
quad_engine,hold_slack_ns,0.120882
quad_engine,max_delays_ns,8.695
quad_engine,period_ns,8.695
quad_engine,power_mw,34.8118
quad_engine,setup_slack_ns,0.518236
quad_engine,synth_cells,43878
quad_engine,timed_endpoints,30171
quad_engine,wire_length_um,2.42717e+06
quad_engine_metal_eco,bench_cycles,13513
quad_engine_metal_eco,bench_engine_band_found_pct,100
quad_engine_metal_eco,cell_area_um2,867858
quad_engine_metal_eco,core_area_um2,1.98494e+06
quad_engine_metal_eco,die_area_um2,2.04721e+06
quad_engine_metal_eco,excepted_endpoints,3672
quad_engine_metal_eco,exceptions,6
quad_engine_metal_eco,hold_slack_ns,0.120882
quad_engine_metal_eco,max_delays_ns,8.695
quad_engine_metal_eco,period_ns,8.695
quad_engine_metal_eco,power_mw,34.8118
quad_engine_metal_eco,setup_slack_ns,0.518236
quad_engine_metal_eco,synth_cells,43878
quad_engine_metal_eco,timed_endpoints,30171
quad_engine_metal_eco,wire_length_um,2.42726e+06

name,figure,value
cobarin_wrp,bench_mpixel_per_s,63.5
cobarin_wrp,cell_area_um2,582424
cobarin_wrp,core_area_um2,7.23939e+06
cobarin_wrp,die_area_um2,7.66027e+06
cobarin_wrp,excepted_endpoints,7878
cobarin_wrp,exceptions,12
cobarin_wrp,hold_slack_ns,0.053744
cobarin_wrp,max_delays_ns,63.333
cobarin_wrp,period_ns,13.333
cobarin_wrp,power_mw,163.836
cobarin_wrp,setup_slack_ns,0.032976
cobarin_wrp,synth_cells,45133
cobarin_wrp,timed_endpoints,38215
cobarin_wrp,wire_length_um,3.33559e+06
cobarin_wrp_map_peak,bench_mpixel_per_s,63.5
cobarin_wrp_map_peak,cell_area_um2,585992
cobarin_wrp_map_peak,core_area_um2,7.23939e+06
cobarin_wrp_map_peak,die_area_um2,7.66027e+06
cobarin_wrp_map_peak,excepted_endpoints,7776
cobarin_wrp_map_peak,exceptions,12
cobarin_wrp_map_peak,hold_slack_ns,0.051224
cobarin_wrp_map_peak,max_delays_ns,63.333
cobarin_wrp_map_peak,period_ns,13.333
cobarin_wrp_map_peak,power_mw,164.016
cobarin_wrp_map_peak,setup_slack_ns,0.025352
cobarin_wrp_map_peak,synth_cells,44391
cobarin_wrp_map_peak,timed_endpoints,38160
cobarin_wrp_map_peak,wire_length_um,3.38903e+06

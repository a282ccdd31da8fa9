name,figure,value
cobarin_wrp,bench_mpixel_per_s,63.5
cobarin_wrp,cell_area_um2,517988
cobarin_wrp,core_area_um2,7.23939e+06
cobarin_wrp,die_area_um2,7.68771e+06
cobarin_wrp,excepted_endpoints,7804
cobarin_wrp,exceptions,11
cobarin_wrp,hold_slack_ns,0.003981
cobarin_wrp,max_delays_ns,63.333
cobarin_wrp,period_ns,13.333
cobarin_wrp,power_mw,152.052
cobarin_wrp,setup_slack_ns,0.413797
cobarin_wrp,synth_cells,45133
cobarin_wrp,timed_endpoints,38215
cobarin_wrp,wire_length_um,2.57377e+06

name,figure,value
edpcch_det,bench_demod_read_cycles,5
edpcch_det,bench_slot_load_pct,72.8
edpcch_det,cell_area_um2,1.10322e+06
edpcch_det,core_area_um2,8.13177e+06
edpcch_det,die_area_um2,8.30886e+06
edpcch_det,excepted_endpoints,238
edpcch_det,exceptions,15
edpcch_det,hold_slack_ns,0.073167
edpcch_det,max_delays_ns,10
edpcch_det,period_ns,13.02
edpcch_det,power_mw,206.859
edpcch_det,setup_slack_ns,0.925253
edpcch_det,synth_cells,69737
edpcch_det,timed_endpoints,101130
edpcch_det,wire_length_um,8.99221e+06

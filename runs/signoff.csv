name,figure,value
pmx,bench_cycles,3071
pmx,bench_fill_faces_per_kcycle,500
pmx,bench_first_prim_latency_cycles,24
pmx,bench_line_faces_per_kcycle,500
pmx,bench_line_prims_per_kcycle,1500
pmx,bench_list_faces_per_kcycle,500
pmx,bench_point_faces_per_kcycle,500
pmx,bench_point_prims_per_kcycle,1500
pmx,cell_area_um2,11943.6
pmx,core_area_um2,34335.8
pmx,die_area_um2,35965.1
pmx,excepted_endpoints,312
pmx,exceptions,14
pmx,hold_slack_ns,0.004277
pmx,max_delays_ns,1
pmx,period_ns,1
pmx,power_mw,42.7697
pmx,setup_slack_ns,0.019309
pmx,synth_cells,73616
pmx,timed_endpoints,49230
pmx,wire_length_um,614436

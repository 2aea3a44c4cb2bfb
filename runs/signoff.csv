name,figure,value
vaf,bench_cycles,4722
vaf,bench_hit_latency_cycles,9
vaf,bench_hit_triangles_per_cycle,1
vaf,bench_miss_vertices_per_cycle,1
vaf,bench_virus_window_end_ns,4073.29
vaf,bench_virus_window_start_ns,1191.48
vaf,cell_area_um2,12287.4
vaf,core_area_um2,26979.9
vaf,die_area_um2,28466.8
vaf,excepted_endpoints,332
vaf,exceptions,12
vaf,hold_slack_ns,0.005721
vaf,max_delays_ns,0.943
vaf,period_ns,0.943
vaf,power_mw,55.0151
vaf,setup_slack_ns,0.047618
vaf,synth_cells,68510
vaf,timed_endpoints,65767
vaf,wire_length_um,575847

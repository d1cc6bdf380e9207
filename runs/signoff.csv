name,figure,value
vds_tile,bench_idle_end_ns,5487.5
vds_tile,bench_idle_start_ns,2987.7
vds_tile,bench_input_points_per_cycle,1
vds_tile,bench_output_records_per_cycle,0.788
vds_tile,bench_short_batch_points_per_cycle,0.4307
vds_tile,bench_surface_points_per_cycle,0.8598
vds_tile,cell_area_um2,5886.89
vds_tile,core_area_um2,18172.8
vds_tile,die_area_um2,18469.3
vds_tile,excepted_endpoints,0
vds_tile,exceptions,4
vds_tile,hold_slack_ns,0.005132
vds_tile,period_ns,1.25
vds_tile,power_mw,37.6108
vds_tile,setup_slack_ns,0.000558
vds_tile,synth_cells,42269
vds_tile,timed_endpoints,22864
vds_tile,wire_length_um,414288
vds_tile_a1,bench_idle_end_ns,5597.5
vds_tile_a1,bench_idle_start_ns,3097.7
vds_tile_a1,bench_input_points_per_cycle,1
vds_tile_a1,bench_output_records_per_cycle,0.6222
vds_tile_a1,bench_short_batch_points_per_cycle,0.4406
vds_tile_a1,bench_surface_points_per_cycle,0.8598
vds_tile_a1,cell_area_um2,5886.89
vds_tile_a1,core_area_um2,18172.8
vds_tile_a1,die_area_um2,18469.3
vds_tile_a1,excepted_endpoints,0
vds_tile_a1,exceptions,4
vds_tile_a1,hold_slack_ns,0.005121
vds_tile_a1,period_ns,1.25
vds_tile_a1,power_mw,37.5834
vds_tile_a1,setup_slack_ns,0.000558
vds_tile_a1,synth_cells,42273
vds_tile_a1,timed_endpoints,22864
vds_tile_a1,wire_length_um,414386
vds_top,bench_idle_end_ns,5487.5
vds_top,bench_idle_start_ns,2987.7
vds_top,bench_input_points_per_cycle,1
vds_top,bench_output_records_per_cycle,0.788
vds_top,bench_short_batch_points_per_cycle,0.4307
vds_top,bench_surface_points_per_cycle,0.8598
vds_top,cell_area_um2,5920.82
vds_top,core_area_um2,189955
vds_top,die_area_um2,190916
vds_top,excepted_endpoints,3562
vds_top,exceptions,20
vds_top,hold_slack_ns,0.005396
vds_top,max_delays_ns,11.25
vds_top,period_ns,1.25
vds_top,power_mw,308.977
vds_top,setup_slack_ns,0.030395
vds_top,synth_cells,31401
vds_top,timed_endpoints,25118
vds_top,wire_length_um,514493
vds_top_a1,bench_idle_end_ns,5597.5
vds_top_a1,bench_idle_start_ns,3097.7
vds_top_a1,bench_input_points_per_cycle,1
vds_top_a1,bench_output_records_per_cycle,0.6222
vds_top_a1,bench_short_batch_points_per_cycle,0.4406
vds_top_a1,bench_surface_points_per_cycle,0.8598
vds_top_a1,cell_area_um2,5920.82
vds_top_a1,core_area_um2,189955
vds_top_a1,die_area_um2,190916
vds_top_a1,excepted_endpoints,3562
vds_top_a1,exceptions,20
vds_top_a1,hold_slack_ns,0.005396
vds_top_a1,max_delays_ns,11.25
vds_top_a1,period_ns,1.25
vds_top_a1,power_mw,308.653
vds_top_a1,setup_slack_ns,0.030395
vds_top_a1,synth_cells,31401
vds_top_a1,timed_endpoints,25118
vds_top_a1,wire_length_um,514493

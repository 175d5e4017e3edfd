name,figure,value
kdt_rebuild,bench_searches_per_tile,5
kdt_rebuild,bench_visits_per_kcycle,2782
kdt_rebuild,cell_area_um2,1784.49
kdt_rebuild,core_area_um2,14134
kdt_rebuild,die_area_um2,14720.9
kdt_rebuild,excepted_endpoints,0
kdt_rebuild,exceptions,4
kdt_rebuild,hold_slack_ns,0.009838
kdt_rebuild,period_ns,1.25
kdt_rebuild,power_mw,38.8449
kdt_rebuild,setup_slack_ns,0.093593
kdt_rebuild,synth_cells,10720
kdt_rebuild,timed_endpoints,10756
kdt_rebuild,wire_length_um,108497
kdt_rebuild_900,bench_searches_per_tile,5
kdt_rebuild_900,bench_visits_per_kcycle,2954
kdt_rebuild_900,cell_area_um2,1798.73
kdt_rebuild_900,core_area_um2,14134
kdt_rebuild_900,die_area_um2,14720.9
kdt_rebuild_900,excepted_endpoints,0
kdt_rebuild_900,exceptions,4
kdt_rebuild_900,hold_slack_ns,0.012239
kdt_rebuild_900,period_ns,1.111
kdt_rebuild_900,power_mw,43.5199
kdt_rebuild_900,setup_slack_ns,0.023826
kdt_rebuild_900,synth_cells,10792
kdt_rebuild_900,timed_endpoints,10756
kdt_rebuild_900,wire_length_um,111084
kdt_tile,bench_searches_per_tile,5
kdt_tile,bench_visits_per_kcycle,2782
kdt_tile,cell_area_um2,6213.27
kdt_tile,core_area_um2,29934.2
kdt_tile,die_area_um2,30713.4
kdt_tile,excepted_endpoints,0
kdt_tile,exceptions,4
kdt_tile,hold_slack_ns,0.012806
kdt_tile,period_ns,1.25
kdt_tile,power_mw,76.3337
kdt_tile,setup_slack_ns,0.050874
kdt_tile,synth_cells,33264
kdt_tile,timed_endpoints,40748
kdt_tile,wire_length_um,370569
kdt_tile_900,bench_box_visits_per_kcycle,3061
kdt_tile_900,bench_searches_per_tile,5
kdt_tile_900,bench_visits_per_kcycle,2954
kdt_tile_900,cell_area_um2,6301.02
kdt_tile_900,core_area_um2,29934.2
kdt_tile_900,die_area_um2,30713.4
kdt_tile_900,excepted_endpoints,0
kdt_tile_900,exceptions,4
kdt_tile_900,hold_slack_ns,0.011925
kdt_tile_900,period_ns,1.111
kdt_tile_900,power_mw,85.9575
kdt_tile_900,setup_slack_ns,0.028248
kdt_tile_900,synth_cells,34878
kdt_tile_900,timed_endpoints,41392
kdt_tile_900,wire_length_um,404933
kdt_tile_box,bench_box_visits_per_kcycle,2972
kdt_tile_box,bench_searches_per_tile,5
kdt_tile_box,bench_visits_per_kcycle,2782
kdt_tile_box,cell_area_um2,6444.8
kdt_tile_box,core_area_um2,29934.2
kdt_tile_box,die_area_um2,30713.4
kdt_tile_box,excepted_endpoints,0
kdt_tile_box,exceptions,4
kdt_tile_box,hold_slack_ns,0.012675
kdt_tile_box,period_ns,1.25
kdt_tile_box,power_mw,77.4623
kdt_tile_box,setup_slack_ns,0.050099
kdt_tile_box,synth_cells,34333
kdt_tile_box,timed_endpoints,41392
kdt_tile_box,wire_length_um,382228
kdt_top,bench_searches_per_tile,5
kdt_top,bench_visits_per_kcycle,2782
kdt_top,cell_area_um2,3979.76
kdt_top,core_area_um2,73407.8
kdt_top,die_area_um2,208619
kdt_top,die_aspect,1.6009
kdt_top,excepted_endpoints,1668
kdt_top,exceptions,10
kdt_top,hold_slack_ns,0.007623
kdt_top,max_delays_ns,1.25
kdt_top,period_ns,1.25
kdt_top,power_mw,364.067
kdt_top,setup_slack_ns,0.084027
kdt_top,synth_cells,19027
kdt_top,timed_endpoints,24852
kdt_top,visit_efficiency_pct,83.46
kdt_top,wire_length_um,524226
kdt_top_900,bench_box_visits_per_kcycle,3061
kdt_top_900,bench_searches_per_tile,5
kdt_top_900,bench_visits_per_kcycle,2954
kdt_top_900,cell_area_um2,3908.42
kdt_top_900,core_area_um2,73407.8
kdt_top_900,die_area_um2,208619
kdt_top_900,die_aspect,1.6009
kdt_top_900,excepted_endpoints,1668
kdt_top_900,exceptions,10
kdt_top_900,hold_slack_ns,0.010974
kdt_top_900,max_delays_ns,1.111
kdt_top_900,period_ns,1.111
kdt_top_900,power_mw,409.492
kdt_top_900,setup_slack_ns,0.020308
kdt_top_900,synth_cells,19256
kdt_top_900,timed_endpoints,25236
kdt_top_900,visit_efficiency_pct,88.62
kdt_top_900,wire_length_um,522163
kdt_top_box,bench_box_visits_per_kcycle,2972
kdt_top_box,bench_searches_per_tile,5
kdt_top_box,bench_visits_per_kcycle,2782
kdt_top_box,cell_area_um2,4084.67
kdt_top_box,core_area_um2,73407.8
kdt_top_box,die_area_um2,208619
kdt_top_box,die_aspect,1.6009
kdt_top_box,excepted_endpoints,1668
kdt_top_box,exceptions,10
kdt_top_box,hold_slack_ns,0.012339
kdt_top_box,max_delays_ns,1.25
kdt_top_box,period_ns,1.25
kdt_top_box,power_mw,368.887
kdt_top_box,setup_slack_ns,0.048431
kdt_top_box,synth_cells,19029
kdt_top_box,timed_endpoints,25236
kdt_top_box,visit_efficiency_pct,83.46
kdt_top_box,wire_length_um,518725

name,figure,value
hunter_lane,bench_capture_words_pct,100
hunter_lane,cell_area_um2,5286.11
hunter_lane,core_area_um2,8519.15
hunter_lane,die_area_um2,8719.71
hunter_lane,excepted_endpoints,882
hunter_lane,exceptions,21
hunter_lane,hold_slack_ns,0.009318
hunter_lane,max_delays_ns,1.991
hunter_lane,period_ns,0.941
hunter_lane,power_mw,5.68813
hunter_lane,setup_slack_ns,0.099208
hunter_lane,synth_cells,27849
hunter_lane,timed_endpoints,30268
hunter_lane,wire_length_um,145141
hunter_tile,bench_capture_words_pct,100
hunter_tile,cell_area_um2,7887.46
hunter_tile,core_area_um2,100575
hunter_tile,die_area_um2,102522
hunter_tile,excepted_endpoints,2460
hunter_tile,exceptions,23
hunter_tile,hold_slack_ns,0.002539
hunter_tile,max_delays_ns,4.918
hunter_tile,period_ns,0.941
hunter_tile,power_mw,326.635
hunter_tile,setup_slack_ns,0.028415
hunter_tile,synth_cells,36329
hunter_tile,timed_endpoints,48130
hunter_tile,wire_length_um,1.01809e+06

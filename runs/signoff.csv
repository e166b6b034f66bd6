name,figure,value
hunter_lane,bench_capture_words_pct,100
hunter_lane,cell_area_um2,5258.34
hunter_lane,core_area_um2,8519.15
hunter_lane,die_area_um2,8719.71
hunter_lane,excepted_endpoints,882
hunter_lane,exceptions,21
hunter_lane,hold_slack_ns,0.010539
hunter_lane,max_delays_ns,1.991
hunter_lane,period_ns,0.941
hunter_lane,power_mw,5.62219
hunter_lane,setup_slack_ns,0.098786
hunter_lane,synth_cells,27706
hunter_lane,timed_endpoints,30360
hunter_lane,wire_length_um,146100
hunter_tile,bench_capture_words_pct,100
hunter_tile,cell_area_um2,8210.81
hunter_tile,core_area_um2,100575
hunter_tile,die_area_um2,102522
hunter_tile,excepted_endpoints,2460
hunter_tile,exceptions,23
hunter_tile,hold_slack_ns,0.004581
hunter_tile,max_delays_ns,4.918
hunter_tile,period_ns,0.941
hunter_tile,power_mw,326.562
hunter_tile,setup_slack_ns,0.031037
hunter_tile,synth_cells,36329
hunter_tile,timed_endpoints,48108
hunter_tile,wire_length_um,1.02375e+06

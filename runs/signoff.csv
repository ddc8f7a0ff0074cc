name,figure,value
arbroath_evl,bench_block_cycles,3366
arbroath_evl,cell_area_um2,12313.2
arbroath_evl,core_area_um2,32148.9
arbroath_evl,die_area_um2,32949.6
arbroath_evl,excepted_endpoints,704
arbroath_evl,exceptions,38
arbroath_evl,hold_slack_ns,0.001413
arbroath_evl,max_delays_ns,31.176
arbroath_evl,period_ns,1.176
arbroath_evl,power_mw,53.7117
arbroath_evl,setup_slack_ns,0.015082
arbroath_evl,synth_cells,95266
arbroath_evl,timed_endpoints,103776
arbroath_evl,wire_length_um,557463

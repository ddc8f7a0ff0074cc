name,figure,value
arbroath_evl,bench_block_cycles,3368
arbroath_evl,cell_area_um2,9965.23
arbroath_evl,core_area_um2,28145.5
arbroath_evl,die_area_um2,28895
arbroath_evl,excepted_endpoints,728
arbroath_evl,exceptions,37
arbroath_evl,hold_slack_ns,0.00686
arbroath_evl,max_delays_ns,31.176
arbroath_evl,period_ns,1.176
arbroath_evl,power_mw,50.6332
arbroath_evl,setup_slack_ns,0.027139
arbroath_evl,synth_cells,89187
arbroath_evl,timed_endpoints,104324
arbroath_evl,wire_length_um,501479

name,figure,value
arbroath_evl,bench_block_cycles,3368
arbroath_evl,cell_area_um2,10014
arbroath_evl,core_area_um2,28145.5
arbroath_evl,die_area_um2,28895
arbroath_evl,excepted_endpoints,688
arbroath_evl,exceptions,37
arbroath_evl,hold_slack_ns,0.004
arbroath_evl,max_delays_ns,31.176
arbroath_evl,period_ns,1.176
arbroath_evl,power_mw,50.8224
arbroath_evl,setup_slack_ns,0.001381
arbroath_evl,synth_cells,89356
arbroath_evl,timed_endpoints,104374
arbroath_evl,wire_length_um,506375

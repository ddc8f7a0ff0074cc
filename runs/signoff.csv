name,figure,value
arbroath_evl,bench_block_cycles,3366
arbroath_evl,cell_area_um2,12330.1
arbroath_evl,core_area_um2,31317
arbroath_evl,die_area_um2,32107.3
arbroath_evl,excepted_endpoints,800
arbroath_evl,exceptions,38
arbroath_evl,hold_slack_ns,0.00401
arbroath_evl,max_delays_ns,31.176
arbroath_evl,period_ns,1.176
arbroath_evl,power_mw,53.8533
arbroath_evl,setup_slack_ns,0.003384
arbroath_evl,synth_cells,95902
arbroath_evl,timed_endpoints,105476
arbroath_evl,wire_length_um,550372

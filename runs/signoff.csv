name,figure,value
l2pf,bench_first_prefetch_cycles,10
l2pf,bench_train_rate_mps,450.05
l2pf,cell_area_um2,8859.76
l2pf,core_area_um2,24844.8
l2pf,die_area_um2,26254.9
l2pf,excepted_endpoints,380
l2pf,exceptions,14
l2pf,hold_slack_ns,0.007888
l2pf,max_delays_ns,11.111
l2pf,period_ns,1.111
l2pf,power_mw,84.4471
l2pf,setup_slack_ns,0.004531
l2pf,synth_cells,52388
l2pf,timed_endpoints,36744
l2pf,wire_length_um,527213

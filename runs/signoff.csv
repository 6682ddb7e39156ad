name,figure,value
rdoq,bench_block_cycles,704
rdoq,bench_cycles,15271
rdoq,bench_lanes,2
rdoq,bench_small_coeff_rate_milli,697
rdoq,cell_area_um2,21960.4
rdoq,core_area_um2,54354.8
rdoq,die_area_um2,55387.4
rdoq,excepted_endpoints,668
rdoq,exceptions,18
rdoq,hold_slack_ns,0.006882
rdoq,lane_cycles_per_block,1408
rdoq,max_delays_ns,5.84175
rdoq,period_ns,0.84175
rdoq,power_mw,107.398
rdoq,setup_slack_ns,0.009207
rdoq,synth_cells,120006
rdoq,timed_endpoints,126792
rdoq,wire_length_um,1.3034e+06

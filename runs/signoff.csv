name,figure,value
rdoq,bench_block_cycles,704
rdoq,bench_cycles,15271
rdoq,bench_lanes,2
rdoq,bench_small_coeff_rate_milli,697
rdoq,cell_area_um2,22311.4
rdoq,core_area_um2,53888.1
rdoq,die_area_um2,54916.3
rdoq,excepted_endpoints,668
rdoq,exceptions,18
rdoq,hold_slack_ns,-0.030081
rdoq,lane_cycles_per_block,1408
rdoq,max_delays_ns,5.84175
rdoq,period_ns,0.84175
rdoq,power_mw,116.275
rdoq,setup_slack_ns,-0.051571
rdoq,synth_cells,118686
rdoq,timed_endpoints,128462
rdoq,wire_length_um,1.46537e+06

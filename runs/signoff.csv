name,figure,value
ftm,bench_frame_cycles,2056
ftm,bench_phy_frame_cycles,2057
ftm,bench_report_latency_cycles,754
ftm,cell_area_um2,18381.7
ftm,core_area_um2,45635.2
ftm,die_area_um2,46588.8
ftm,excepted_endpoints,33937
ftm,exceptions,30
ftm,hold_slack_ns,0.000514
ftm,max_delays_ns,7.7565
ftm,period_ns,0.888889
ftm,power_mw,120.099
ftm,setup_slack_ns,0.007939
ftm,synth_cells,130683
ftm,timed_endpoints,70266
ftm,wire_length_um,784219

name,figure,value
ftm,bench_frame_cycles,2057
ftm,bench_report_latency_cycles,755
ftm,cell_area_um2,17735.9
ftm,core_area_um2,45635.2
ftm,die_area_um2,46588.8
ftm,excepted_endpoints,32660
ftm,exceptions,30
ftm,hold_slack_ns,0.000388
ftm,max_delays_ns,7.7565
ftm,period_ns,0.888889
ftm,power_mw,147.587
ftm,setup_slack_ns,0.003552
ftm,synth_cells,127045
ftm,timed_endpoints,67012
ftm,wire_length_um,771839

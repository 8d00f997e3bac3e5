name,figure,value
ftm,bench_frame_cycles,2057
ftm,bench_report_latency_cycles,755
ftm,cell_area_um2,17712.6
ftm,core_area_um2,45635.2
ftm,die_area_um2,46588.8
ftm,excepted_endpoints,32662
ftm,exceptions,30
ftm,hold_slack_ns,0.001821
ftm,max_delays_ns,7.7565
ftm,period_ns,0.888889
ftm,power_mw,117.976
ftm,setup_slack_ns,0.019006
ftm,synth_cells,126053
ftm,timed_endpoints,67034
ftm,wire_length_um,775311

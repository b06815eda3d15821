name,figure,value
eqt,bench_cycles_per_symbol,20
eqt,bench_eb_slips,0
eqt,bench_mbist_cycles,5142
eqt,bench_mbist_from_ns,4139.4
eqt,bench_mbist_to_ns,38690.8
eqt,cell_area_um2,1.44197e+06
eqt,core_area_um2,3.53527e+06
eqt,die_area_um2,3.71204e+06
eqt,excepted_endpoints,2702
eqt,exceptions,10
eqt,hold_slack_ns,0.124108
eqt,max_delays_ns,6
eqt,period_ns,6.944
eqt,power_mw,70.3246
eqt,setup_slack_ns,0.71368
eqt,synth_cells,62063
eqt,timed_endpoints,100502
eqt,wire_length_um,4.26357e+06
eqt_160,bench_cycles_per_symbol,20
eqt_160,bench_eb_slips,0
eqt_160,bench_mbist_cycles,5142
eqt_160,bench_mbist_from_ns,4019.4
eqt_160,bench_mbist_to_ns,34935.7
eqt_160,cell_area_um2,1.44197e+06
eqt_160,core_area_um2,3.53527e+06
eqt_160,die_area_um2,3.71204e+06
eqt_160,excepted_endpoints,4472
eqt_160,exceptions,15
eqt_160,hold_slack_ns,0.124108
eqt_160,max_delays_ns,6
eqt_160,period_ns,6.25
eqt_160,power_mw,77.5331
eqt_160,setup_slack_ns,0.019679
eqt_160,synth_cells,62063
eqt_160,timed_endpoints,125966
eqt_160,wire_length_um,4.26357e+06
eqt_compact,bench_cycles_per_symbol,20
eqt_compact,bench_eb_slips,0
eqt_compact,bench_mbist_cycles,5142
eqt_compact,bench_mbist_from_ns,4139.4
eqt_compact,bench_mbist_to_ns,38690.8
eqt_compact,cell_area_um2,1.43148e+06
eqt_compact,core_area_um2,2.86225e+06
eqt_compact,die_area_um2,3.02152e+06
eqt_compact,excepted_endpoints,2702
eqt_compact,exceptions,10
eqt_compact,hold_slack_ns,0.042888
eqt_compact,max_delays_ns,6
eqt_compact,period_ns,6.944
eqt_compact,power_mw,71.0457
eqt_compact,setup_slack_ns,0.73201
eqt_compact,synth_cells,62063
eqt_compact,timed_endpoints,100502
eqt_compact,wire_length_um,4.05013e+06
eqt_compact_160,bench_cycles_per_symbol,20
eqt_compact_160,bench_eb_slips,0
eqt_compact_160,bench_mbist_cycles,5142
eqt_compact_160,bench_mbist_from_ns,4019.4
eqt_compact_160,bench_mbist_to_ns,34935.7
eqt_compact_160,cell_area_um2,1.43148e+06
eqt_compact_160,core_area_um2,2.86225e+06
eqt_compact_160,die_area_um2,3.02152e+06
eqt_compact_160,excepted_endpoints,4472
eqt_compact_160,exceptions,15
eqt_compact_160,hold_slack_ns,0.042888
eqt_compact_160,max_delays_ns,6
eqt_compact_160,period_ns,6.25
eqt_compact_160,power_mw,78.3305
eqt_compact_160,setup_slack_ns,0.03801
eqt_compact_160,synth_cells,62063
eqt_compact_160,timed_endpoints,125966
eqt_compact_160,wire_length_um,4.05013e+06
eqt_compact_keep,bench_cycles_per_symbol,20
eqt_compact_keep,bench_eb_slips,0
eqt_compact_keep,bench_mbist_cycles,5142
eqt_compact_keep,bench_mbist_from_ns,4139.4
eqt_compact_keep,bench_mbist_to_ns,38690.8
eqt_compact_keep,cell_area_um2,1.43148e+06
eqt_compact_keep,core_area_um2,2.86225e+06
eqt_compact_keep,die_area_um2,3.02152e+06
eqt_compact_keep,excepted_endpoints,2702
eqt_compact_keep,exceptions,10
eqt_compact_keep,hold_slack_ns,0.042888
eqt_compact_keep,max_delays_ns,6
eqt_compact_keep,period_ns,6.944
eqt_compact_keep,power_mw,71.0461
eqt_compact_keep,setup_slack_ns,0.73201
eqt_compact_keep,synth_cells,62063
eqt_compact_keep,timed_endpoints,100502
eqt_compact_keep,wire_length_um,4.05038e+06
eqt_keep,bench_cycles_per_symbol,20
eqt_keep,bench_eb_slips,0
eqt_keep,bench_mbist_cycles,5142
eqt_keep,bench_mbist_from_ns,4139.4
eqt_keep,bench_mbist_to_ns,38690.8
eqt_keep,cell_area_um2,1.44197e+06
eqt_keep,core_area_um2,3.53527e+06
eqt_keep,die_area_um2,3.71204e+06
eqt_keep,excepted_endpoints,2702
eqt_keep,exceptions,10
eqt_keep,hold_slack_ns,0.124109
eqt_keep,max_delays_ns,6
eqt_keep,period_ns,6.944
eqt_keep,power_mw,70.3248
eqt_keep,setup_slack_ns,0.71368
eqt_keep,synth_cells,62063
eqt_keep,timed_endpoints,100502
eqt_keep,wire_length_um,4.26389e+06

name,figure,value
eqt,bench_cycles_per_symbol,20
eqt,bench_eb_slips,0
eqt,cell_area_um2,1.38054e+06
eqt,core_area_um2,3.53527e+06
eqt,die_area_um2,3.71204e+06
eqt,excepted_endpoints,2568
eqt,exceptions,10
eqt,hold_slack_ns,0.056464
eqt,max_delays_ns,6
eqt,period_ns,6.944
eqt,power_mw,70.1013
eqt,setup_slack_ns,0.769644
eqt,synth_cells,60378
eqt,timed_endpoints,95500
eqt,wire_length_um,4.03868e+06
eqt_160,bench_cycles_per_symbol,20
eqt_160,bench_eb_slips,0
eqt_160,cell_area_um2,1.38054e+06
eqt_160,core_area_um2,3.53527e+06
eqt_160,die_area_um2,3.71204e+06
eqt_160,excepted_endpoints,4248
eqt_160,exceptions,15
eqt_160,hold_slack_ns,0.056464
eqt_160,max_delays_ns,6
eqt_160,period_ns,6.25
eqt_160,power_mw,77.2922
eqt_160,setup_slack_ns,0.075643
eqt_160,synth_cells,60378
eqt_160,timed_endpoints,119594
eqt_160,wire_length_um,4.03868e+06
eqt_compact,bench_cycles_per_symbol,20
eqt_compact,bench_eb_slips,0
eqt_compact,cell_area_um2,1.37524e+06
eqt_compact,core_area_um2,2.86225e+06
eqt_compact,die_area_um2,3.02152e+06
eqt_compact,excepted_endpoints,2568
eqt_compact,exceptions,10
eqt_compact,hold_slack_ns,0.038795
eqt_compact,max_delays_ns,6
eqt_compact,period_ns,6.944
eqt_compact,power_mw,69.7103
eqt_compact,setup_slack_ns,0.780422
eqt_compact,synth_cells,60378
eqt_compact,timed_endpoints,95500
eqt_compact,wire_length_um,3.86329e+06
eqt_compact_160,bench_cycles_per_symbol,20
eqt_compact_160,bench_eb_slips,0
eqt_compact_160,cell_area_um2,1.37524e+06
eqt_compact_160,core_area_um2,2.86225e+06
eqt_compact_160,die_area_um2,3.02152e+06
eqt_compact_160,excepted_endpoints,4248
eqt_compact_160,exceptions,15
eqt_compact_160,hold_slack_ns,0.038795
eqt_compact_160,max_delays_ns,6
eqt_compact_160,period_ns,6.25
eqt_compact_160,power_mw,76.8471
eqt_compact_160,setup_slack_ns,0.086422
eqt_compact_160,synth_cells,60378
eqt_compact_160,timed_endpoints,119594
eqt_compact_160,wire_length_um,3.86329e+06
eqt_compact_keep,bench_cycles_per_symbol,20
eqt_compact_keep,bench_eb_slips,0
eqt_compact_keep,cell_area_um2,1.37524e+06
eqt_compact_keep,core_area_um2,2.86225e+06
eqt_compact_keep,die_area_um2,3.02152e+06
eqt_compact_keep,excepted_endpoints,2568
eqt_compact_keep,exceptions,10
eqt_compact_keep,hold_slack_ns,0.038795
eqt_compact_keep,max_delays_ns,6
eqt_compact_keep,period_ns,6.944
eqt_compact_keep,power_mw,69.7106
eqt_compact_keep,setup_slack_ns,0.780422
eqt_compact_keep,synth_cells,60378
eqt_compact_keep,timed_endpoints,95500
eqt_compact_keep,wire_length_um,3.86384e+06
eqt_keep,bench_cycles_per_symbol,20
eqt_keep,bench_eb_slips,0
eqt_keep,cell_area_um2,1.38054e+06
eqt_keep,core_area_um2,3.53527e+06
eqt_keep,die_area_um2,3.71204e+06
eqt_keep,excepted_endpoints,2568
eqt_keep,exceptions,10
eqt_keep,hold_slack_ns,0.056464
eqt_keep,max_delays_ns,6
eqt_keep,period_ns,6.944
eqt_keep,power_mw,70.1022
eqt_keep,setup_slack_ns,0.769644
eqt_keep,synth_cells,60378
eqt_keep,timed_endpoints,95500
eqt_keep,wire_length_um,4.03906e+06

name,figure,value
eqt,bench_cycles_per_symbol,20
eqt,bench_eb_slips,0
eqt,cell_area_um2,1.34007e+06
eqt,core_area_um2,3.53527e+06
eqt,die_area_um2,3.71204e+06
eqt,excepted_endpoints,2568
eqt,exceptions,10
eqt,hold_slack_ns,0.060118
eqt,max_delays_ns,6
eqt,period_ns,6.944
eqt,power_mw,99.9247
eqt,setup_slack_ns,0.448579
eqt,synth_cells,59496
eqt,timed_endpoints,93350
eqt,wire_length_um,3.91335e+06

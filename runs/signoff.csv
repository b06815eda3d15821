name,figure,value
eqt,bench_cycles_per_symbol,20
eqt,bench_eb_slips,0
eqt,cell_area_um2,1.35667e+06
eqt,core_area_um2,3.53527e+06
eqt,die_area_um2,3.71204e+06
eqt,excepted_endpoints,2568
eqt,exceptions,10
eqt,hold_slack_ns,0.051877
eqt,max_delays_ns,6
eqt,period_ns,6.944
eqt,power_mw,67.9582
eqt,setup_slack_ns,0.421118
eqt,synth_cells,58932
eqt,timed_endpoints,93536
eqt,wire_length_um,3.91526e+06
eqt_eco,bench_cycles_per_symbol,20
eqt_eco,bench_eb_slips,0
eqt_eco,cell_area_um2,1.35667e+06
eqt_eco,core_area_um2,3.53527e+06
eqt_eco,die_area_um2,3.71204e+06
eqt_eco,excepted_endpoints,2568
eqt_eco,exceptions,10
eqt_eco,hold_slack_ns,0.051877
eqt_eco,max_delays_ns,6
eqt_eco,period_ns,6.944
eqt_eco,power_mw,67.9605
eqt_eco,setup_slack_ns,0.421144
eqt_eco,synth_cells,58888
eqt_eco,timed_endpoints,93536
eqt_eco,wire_length_um,3.91798e+06

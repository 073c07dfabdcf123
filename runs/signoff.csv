name,figure,value
kratie_ni,bench_rsp_beats_per_kcycle,1000
kratie_ni,bench_rsp_beats_per_kcycle_cw,1000
kratie_ni,cell_area_um2,9386.84
kratie_ni,core_area_um2,20407.3
kratie_ni,die_area_um2,20723.4
kratie_ni,excepted_endpoints,136
kratie_ni,exceptions,9
kratie_ni,hold_slack_ns,0.005947
kratie_ni,max_delays_ns,13.333
kratie_ni,period_ns,1.111
kratie_ni,power_mw,129.642
kratie_ni,setup_slack_ns,0.04073
kratie_ni,synth_cells,43329
kratie_ni,timed_endpoints,57158
kratie_ni,wire_length_um,674500
kratie_ni_eco,bench_rsp_beats_per_kcycle,1000
kratie_ni_eco,bench_rsp_beats_per_kcycle_cw,1000
kratie_ni_eco,cell_area_um2,9399.86
kratie_ni_eco,core_area_um2,20407.3
kratie_ni_eco,die_area_um2,20723.4
kratie_ni_eco,excepted_endpoints,136
kratie_ni_eco,exceptions,9
kratie_ni_eco,hold_slack_ns,0.005988
kratie_ni_eco,max_delays_ns,13.333
kratie_ni_eco,period_ns,1.111
kratie_ni_eco,power_mw,129.662
kratie_ni_eco,setup_slack_ns,0.040242
kratie_ni_eco,synth_cells,44635
kratie_ni_eco,timed_endpoints,57190
kratie_ni_eco,wire_length_um,676941

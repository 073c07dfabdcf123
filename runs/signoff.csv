name,figure,value
kratie_ni,bench_rsp_beats_per_kcycle,1000
kratie_ni,bench_rsp_beats_per_kcycle_cw,1000
kratie_ni,cell_area_um2,9076.12
kratie_ni,core_area_um2,20407.3
kratie_ni,die_area_um2,20723.4
kratie_ni,excepted_endpoints,136
kratie_ni,exceptions,9
kratie_ni,hold_slack_ns,0.003965
kratie_ni,max_delays_ns,13.333
kratie_ni,period_ns,1.111
kratie_ni,power_mw,129.394
kratie_ni,setup_slack_ns,0.055718
kratie_ni,synth_cells,42119
kratie_ni,timed_endpoints,56978
kratie_ni,wire_length_um,649372
kratie_ni_eco,bench_rsp_beats_per_kcycle,1000
kratie_ni_eco,bench_rsp_beats_per_kcycle_cw,1000
kratie_ni_eco,cell_area_um2,9221.43
kratie_ni_eco,core_area_um2,20407.3
kratie_ni_eco,die_area_um2,20723.4
kratie_ni_eco,excepted_endpoints,136
kratie_ni_eco,exceptions,9
kratie_ni_eco,hold_slack_ns,0.002261
kratie_ni_eco,max_delays_ns,13.333
kratie_ni_eco,period_ns,1.111
kratie_ni_eco,power_mw,129.606
kratie_ni_eco,setup_slack_ns,0.051019
kratie_ni_eco,synth_cells,42056
kratie_ni_eco,timed_endpoints,57010
kratie_ni_eco,wire_length_um,675166

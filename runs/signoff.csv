name,figure,value
kratie_ni,bench_rsp_beats_per_kcycle,1000
kratie_ni,bench_rsp_beats_per_kcycle_cw,1000
kratie_ni,cell_area_um2,8251.17
kratie_ni,core_area_um2,19005.6
kratie_ni,die_area_um2,19310.7
kratie_ni,excepted_endpoints,100
kratie_ni,exceptions,9
kratie_ni,hold_slack_ns,0.006784
kratie_ni,max_delays_ns,13.333
kratie_ni,period_ns,1.111
kratie_ni,power_mw,128.856
kratie_ni,setup_slack_ns,0.052635
kratie_ni,synth_cells,37537
kratie_ni,timed_endpoints,51362
kratie_ni,wire_length_um,613797

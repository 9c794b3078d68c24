name,figure,value
fac,bench_ingress_mpps,1200
fac,cell_area_um2,4421.95
fac,core_area_um2,253114
fac,die_area_um2,253114
fac,excepted_endpoints,48
fac,exceptions,7
fac,hold_slack_ns,0.010183
fac,max_delays_ns,22.416
fac,period_ns,0.833
fac,power_mw,302.215
fac,setup_slack_ns,0.049985
fac,synth_cells,16185
fac,timed_endpoints,30246
fac,wire_length_um,916102
fac_slice,bench_ingress_mpps,1200
fac_slice,cell_area_um2,4303.67
fac_slice,core_area_um2,23174.3
fac_slice,die_area_um2,23846
fac_slice,excepted_endpoints,0
fac_slice,exceptions,2
fac_slice,hold_slack_ns,0.00973
fac_slice,period_ns,0.833
fac_slice,power_mw,101.209
fac_slice,setup_slack_ns,0.037898
fac_slice,synth_cells,21500
fac_slice,timed_endpoints,27726
fac_slice,wire_length_um,351381

name,figure,value
fac,bench_ingress_mpps,1200
fac,cell_area_um2,4540.52
fac,core_area_um2,253114
fac,die_area_um2,253114
fac,excepted_endpoints,48
fac,exceptions,6
fac,hold_slack_ns,0.009718
fac,max_delays_ns,22.416
fac,period_ns,0.833
fac,power_mw,302.734
fac,setup_slack_ns,0.032085
fac,synth_cells,16192
fac,timed_endpoints,37086
fac,wire_length_um,968904
fac_slice,bench_ingress_mpps,1200
fac_slice,cell_area_um2,4382.6
fac_slice,core_area_um2,23174.3
fac_slice,die_area_um2,23846
fac_slice,excepted_endpoints,0
fac_slice,exceptions,1
fac_slice,hold_slack_ns,0.008808
fac_slice,period_ns,0.833
fac_slice,power_mw,101.808
fac_slice,setup_slack_ns,0.041962
fac_slice,synth_cells,22043
fac_slice,timed_endpoints,33748
fac_slice,wire_length_um,354367

name,figure,value
fac_slice,bench_ingress_mpps,1200
fac_slice,cell_area_um2,4388.62
fac_slice,core_area_um2,22250.5
fac_slice,die_area_um2,22911
fac_slice,excepted_endpoints,0
fac_slice,exceptions,2
fac_slice,hold_slack_ns,0.009017
fac_slice,period_ns,0.833
fac_slice,power_mw,101.374
fac_slice,setup_slack_ns,0.036661
fac_slice,synth_cells,21500
fac_slice,timed_endpoints,27726
fac_slice,wire_length_um,330856

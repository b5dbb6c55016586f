name,figure,value
weft_tc,bench_lane_bytes_per_cycle,1
weft_tc,cell_area_um2,8964.94
weft_tc,cell_power_mw,9.71998
weft_tc,core_area_um2,27244.8
weft_tc,die_area_um2,28731.5
weft_tc,excepted_endpoints,53403
weft_tc,exceptions,21
weft_tc,hold_slack_ns,0.008498
weft_tc,max_delays_ns,14.215
weft_tc,period_ns,0.80375
weft_tc,power_mw,30.8523
weft_tc,setup_slack_ns,0.039003
weft_tc,synth_cells,46886
weft_tc,timed_endpoints,92398
weft_tc,wire_length_um,438410
weft_tc_eco,bench_lane_bytes_per_cycle,1
weft_tc_eco,cell_area_um2,9699.51
weft_tc_eco,core_area_um2,28240.4
weft_tc_eco,die_area_um2,29753.5
weft_tc_eco,excepted_endpoints,52482
weft_tc_eco,exceptions,18
weft_tc_eco,hold_slack_ns,0.010577
weft_tc_eco,max_delays_ns,11.8038
weft_tc_eco,period_ns,0.80375
weft_tc_eco,power_mw,105.886
weft_tc_eco,setup_slack_ns,0.020853
weft_tc_eco,synth_cells,52005
weft_tc_eco,timed_endpoints,80933
weft_tc_eco,wire_length_um,455735

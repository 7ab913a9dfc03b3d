name,figure,value
pucch_carrier,bench_slot_cycles,64989
pucch_carrier,bench_whiten_round_trip,257
pucch_carrier,cell_area_um2,12060.4
pucch_carrier,core_area_um2,40407
pucch_carrier,die_area_um2,40842.4
pucch_carrier,excepted_endpoints,0
pucch_carrier,exceptions,2
pucch_carrier,hold_slack_ns,0.004691
pucch_carrier,period_ns,0.9042
pucch_carrier,power_mw,38.1838
pucch_carrier,setup_slack_ns,0.010932
pucch_carrier,synth_cells,61373
pucch_carrier,timed_endpoints,76868
pucch_carrier,wire_length_um,557205
pucch_rx,bench_slot_cycles,64989
pucch_rx,bench_whiten_round_trip,257
pucch_rx,cell_area_um2,6114.66
pucch_rx,core_area_um2,194230
pucch_rx,die_area_um2,195184
pucch_rx,excepted_endpoints,1288
pucch_rx,exceptions,14
pucch_rx,hold_slack_ns,0.008676
pucch_rx,max_delays_ns,10.9042
pucch_rx,period_ns,0.9042
pucch_rx,power_mw,166.579
pucch_rx,setup_slack_ns,0.040122
pucch_rx,synth_cells,33420
pucch_rx,timed_endpoints,28174
pucch_rx,wire_length_um,569025

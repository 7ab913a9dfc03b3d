name,figure,value
pucch_carrier,bench_slot_cycles,64989
pucch_carrier,bench_whiten_round_trip,257
pucch_carrier,cell_area_um2,12186.1
pucch_carrier,core_area_um2,40504.8
pucch_carrier,die_area_um2,40940.6
pucch_carrier,excepted_endpoints,0
pucch_carrier,exceptions,2
pucch_carrier,hold_slack_ns,0.005173
pucch_carrier,period_ns,0.9042
pucch_carrier,power_mw,38.649
pucch_carrier,setup_slack_ns,0.010416
pucch_carrier,synth_cells,62231
pucch_carrier,timed_endpoints,76802
pucch_carrier,wire_length_um,548002
pucch_rx,bench_slot_cycles,64989
pucch_rx,bench_whiten_round_trip,257
pucch_rx,cell_area_um2,6205.89
pucch_rx,core_area_um2,194657
pucch_rx,die_area_um2,195612
pucch_rx,excepted_endpoints,1288
pucch_rx,exceptions,14
pucch_rx,hold_slack_ns,0.005488
pucch_rx,max_delays_ns,10.9042
pucch_rx,period_ns,0.9042
pucch_rx,power_mw,168.489
pucch_rx,setup_slack_ns,0.01671
pucch_rx,synth_cells,34252
pucch_rx,timed_endpoints,28174
pucch_rx,wire_length_um,602935

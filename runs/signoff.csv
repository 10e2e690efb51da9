name,figure,value
latur_sc,bench_pixels_per_lane_cycle,0.968
latur_sc,bench_traffic_end_ns,75369
latur_sc,bench_traffic_start_ns,9.335
latur_sc,cell_area_um2,11745
latur_sc,core_area_um2,36776.1
latur_sc,die_area_um2,38476.2
latur_sc,excepted_endpoints,0
latur_sc,exceptions,2
latur_sc,hold_slack_ns,0.008091
latur_sc,period_ns,0.889
latur_sc,power_mw,95.4408
latur_sc,setup_slack_ns,0.00433
latur_sc,synth_cells,88762
latur_sc,timed_endpoints,44716
latur_sc,wire_length_um,406848
latur_sc_background,bench_pixels_per_lane_cycle,0.968
latur_sc_background,bench_traffic_end_ns,75369
latur_sc_background,bench_traffic_start_ns,9.335
latur_sc_background,cell_area_um2,11775.6
latur_sc_background,core_area_um2,36776.1
latur_sc_background,die_area_um2,38476.2
latur_sc_background,excepted_endpoints,0
latur_sc_background,exceptions,2
latur_sc_background,hold_slack_ns,0.008085
latur_sc_background,period_ns,0.889
latur_sc_background,power_mw,95.5229
latur_sc_background,setup_slack_ns,0.004326
latur_sc_background,synth_cells,88598
latur_sc_background,timed_endpoints,44900
latur_sc_background,wire_length_um,410047

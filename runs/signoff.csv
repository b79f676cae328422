name,figure,value
hogfish_cmr,bench_packets_per_cycle,1
hogfish_cmr,bench_traffic_end_ns,1215.9
hogfish_cmr,bench_traffic_start_ns,214.8
hogfish_cmr,cell_area_um2,8572.87
hogfish_cmr,core_area_um2,24572.8
hogfish_cmr,die_area_um2,25985.5
hogfish_cmr,excepted_endpoints,199
hogfish_cmr,exceptions,28
hogfish_cmr,hold_slack_ns,0.007198
hogfish_cmr,max_delays_ns,29.709
hogfish_cmr,period_ns,0.709
hogfish_cmr,power_mw,122.349
hogfish_cmr,setup_slack_ns,0.023303
hogfish_cmr,synth_cells,51856
hogfish_cmr,timed_endpoints,41905
hogfish_cmr,wire_length_um,478521

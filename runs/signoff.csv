name,figure,value
hogfish_cmr,bench_packets_per_cycle,1
hogfish_cmr,bench_traffic_end_ns,1196
hogfish_cmr,bench_traffic_start_ns,194.9
hogfish_cmr,cell_area_um2,8475.75
hogfish_cmr,core_area_um2,24572.8
hogfish_cmr,die_area_um2,25985.5
hogfish_cmr,excepted_endpoints,289
hogfish_cmr,exceptions,37
hogfish_cmr,hold_slack_ns,0.008806
hogfish_cmr,max_delays_ns,29.709
hogfish_cmr,period_ns,0.709
hogfish_cmr,power_mw,127.711
hogfish_cmr,setup_slack_ns,0.024853
hogfish_cmr,synth_cells,51039
hogfish_cmr,timed_endpoints,62873
hogfish_cmr,wire_length_um,471412
hogfish_cmr_1410,bench_packets_per_cycle,1
hogfish_cmr_1410,bench_traffic_end_ns,1196
hogfish_cmr_1410,bench_traffic_start_ns,194.9
hogfish_cmr_1410,cell_area_um2,8720.14
hogfish_cmr_1410,core_area_um2,24572.8
hogfish_cmr_1410,die_area_um2,25985.5
hogfish_cmr_1410,excepted_endpoints,293
hogfish_cmr_1410,exceptions,36
hogfish_cmr_1410,hold_slack_ns,0.008449
hogfish_cmr_1410,max_delays_ns,29.709
hogfish_cmr_1410,period_ns,0.709
hogfish_cmr_1410,power_mw,129.248
hogfish_cmr_1410,setup_slack_ns,0.017484
hogfish_cmr_1410,synth_cells,51831
hogfish_cmr_1410,timed_endpoints,72485
hogfish_cmr_1410,wire_length_um,491075
hogfish_cmr_1500,bench_packets_per_cycle,1
hogfish_cmr_1500,bench_traffic_end_ns,1123.5
hogfish_cmr_1500,bench_traffic_start_ns,183.2
hogfish_cmr_1500,cell_area_um2,8974.08
hogfish_cmr_1500,core_area_um2,24572.8
hogfish_cmr_1500,die_area_um2,25985.5
hogfish_cmr_1500,excepted_endpoints,293
hogfish_cmr_1500,exceptions,36
hogfish_cmr_1500,hold_slack_ns,0.007865
hogfish_cmr_1500,max_delays_ns,29.666
hogfish_cmr_1500,period_ns,0.666
hogfish_cmr_1500,power_mw,137.997
hogfish_cmr_1500,setup_slack_ns,0.005205
hogfish_cmr_1500,synth_cells,54436
hogfish_cmr_1500,timed_endpoints,72485
hogfish_cmr_1500,wire_length_um,506579
hogfish_cmr_eco1,bench_packets_per_cycle,1
hogfish_cmr_eco1,bench_traffic_end_ns,1196
hogfish_cmr_eco1,bench_traffic_start_ns,194.9
hogfish_cmr_eco1,cell_area_um2,8555.41
hogfish_cmr_eco1,core_area_um2,24572.8
hogfish_cmr_eco1,die_area_um2,25985.5
hogfish_cmr_eco1,excepted_endpoints,289
hogfish_cmr_eco1,exceptions,37
hogfish_cmr_eco1,hold_slack_ns,0.009193
hogfish_cmr_eco1,max_delays_ns,29.709
hogfish_cmr_eco1,period_ns,0.709
hogfish_cmr_eco1,power_mw,128.751
hogfish_cmr_eco1,setup_slack_ns,0.008993
hogfish_cmr_eco1,synth_cells,51802
hogfish_cmr_eco1,timed_endpoints,63131
hogfish_cmr_eco1,wire_length_um,492834
hogfish_cmr_eco2,bench_packets_per_cycle,1
hogfish_cmr_eco2,bench_traffic_end_ns,1196
hogfish_cmr_eco2,bench_traffic_start_ns,194.9
hogfish_cmr_eco2,cell_area_um2,8718.97
hogfish_cmr_eco2,core_area_um2,24572.8
hogfish_cmr_eco2,die_area_um2,25985.5
hogfish_cmr_eco2,excepted_endpoints,289
hogfish_cmr_eco2,exceptions,37
hogfish_cmr_eco2,hold_slack_ns,0.009099
hogfish_cmr_eco2,max_delays_ns,29.709
hogfish_cmr_eco2,period_ns,0.709
hogfish_cmr_eco2,power_mw,129.104
hogfish_cmr_eco2,setup_slack_ns,0.009472
hogfish_cmr_eco2,synth_cells,51403
hogfish_cmr_eco2,timed_endpoints,63131
hogfish_cmr_eco2,wire_length_um,494533
hogfish_cmr_spare,bench_packets_per_cycle,1
hogfish_cmr_spare,bench_traffic_end_ns,1196
hogfish_cmr_spare,bench_traffic_start_ns,194.9
hogfish_cmr_spare,cell_area_um2,8718.97
hogfish_cmr_spare,core_area_um2,24572.8
hogfish_cmr_spare,die_area_um2,25985.5
hogfish_cmr_spare,excepted_endpoints,289
hogfish_cmr_spare,exceptions,37
hogfish_cmr_spare,hold_slack_ns,0.009099
hogfish_cmr_spare,max_delays_ns,29.709
hogfish_cmr_spare,period_ns,0.709
hogfish_cmr_spare,power_mw,129.103
hogfish_cmr_spare,setup_slack_ns,0.009433
hogfish_cmr_spare,synth_cells,51802
hogfish_cmr_spare,timed_endpoints,63131
hogfish_cmr_spare,wire_length_um,494398

name,figure,value
gtc_deframer,bench_cycles,8954
gtc_deframer,bench_line_words_per_cycle,1
gtc_deframer,bench_payload_latency_cycles,12
gtc_deframer,cell_area_um2,332169
gtc_deframer,core_area_um2,4.23059e+06
gtc_deframer,die_area_um2,4.31988e+06
gtc_deframer,excepted_endpoints,1446
gtc_deframer,exceptions,13
gtc_deframer,hold_slack_ns,0.103763
gtc_deframer,max_delays_ns,12.86
gtc_deframer,period_ns,12.86
gtc_deframer,power_mw,49.3215
gtc_deframer,setup_slack_ns,0.547385
gtc_deframer,synth_cells,20045
gtc_deframer,timed_endpoints,30669
gtc_deframer,wire_length_um,1.76781e+06
gtc_deframer-eco1,bench_cycles,8954
gtc_deframer-eco1,bench_line_words_per_cycle,1
gtc_deframer-eco1,bench_payload_latency_cycles,12
gtc_deframer-eco1,cell_area_um2,334019
gtc_deframer-eco1,cells_changed,158
gtc_deframer-eco1,core_area_um2,4.23059e+06
gtc_deframer-eco1,die_area_um2,4.31988e+06
gtc_deframer-eco1,excepted_endpoints,1458
gtc_deframer-eco1,exceptions,13
gtc_deframer-eco1,hold_slack_ns,0.103745
gtc_deframer-eco1,max_delays_ns,12.86
gtc_deframer-eco1,period_ns,12.86
gtc_deframer-eco1,power_mw,49.4394
gtc_deframer-eco1,setup_slack_ns,0.196932
gtc_deframer-eco1,synth_cells,21972
gtc_deframer-eco1,timed_endpoints,30771
gtc_deframer-eco1,wire_length_um,1.79592e+06
gtc_deframer-revb,bench_cycles,8954
gtc_deframer-revb,bench_line_words_per_cycle,1
gtc_deframer-revb,bench_payload_latency_cycles,12
gtc_deframer-revb,cell_area_um2,334140
gtc_deframer-revb,cells_changed,11
gtc_deframer-revb,core_area_um2,4.23059e+06
gtc_deframer-revb,die_area_um2,4.31988e+06
gtc_deframer-revb,excepted_endpoints,1460
gtc_deframer-revb,exceptions,13
gtc_deframer-revb,hold_slack_ns,0.103786
gtc_deframer-revb,max_delays_ns,12.86
gtc_deframer-revb,period_ns,12.86
gtc_deframer-revb,power_mw,49.4451
gtc_deframer-revb,setup_slack_ns,0.196932
gtc_deframer-revb,synth_cells,20444
gtc_deframer-revb,timed_endpoints,30778
gtc_deframer-revb,wire_length_um,1.79729e+06
gtc_deframer-revc,bench_cycles,8954
gtc_deframer-revc,bench_line_words_per_cycle,1
gtc_deframer-revc,bench_payload_latency_cycles,12
gtc_deframer-revc,cell_area_um2,336115
gtc_deframer-revc,cells_changed,163
gtc_deframer-revc,core_area_um2,4.23059e+06
gtc_deframer-revc,die_area_um2,4.31988e+06
gtc_deframer-revc,excepted_endpoints,1470
gtc_deframer-revc,exceptions,13
gtc_deframer-revc,hold_slack_ns,0.10426
gtc_deframer-revc,max_delays_ns,12.86
gtc_deframer-revc,period_ns,12.86
gtc_deframer-revc,power_mw,49.6689
gtc_deframer-revc,setup_slack_ns,0.234751
gtc_deframer-revc,synth_cells,22179
gtc_deframer-revc,timed_endpoints,30953
gtc_deframer-revc,wire_length_um,1.81673e+06
gtc_deframer-revd,bench_cycles,8954
gtc_deframer-revd,bench_line_words_per_cycle,1
gtc_deframer-revd,bench_payload_latency_cycles,12
gtc_deframer-revd,cell_area_um2,355687
gtc_deframer-revd,core_area_um2,4.23059e+06
gtc_deframer-revd,die_area_um2,4.31988e+06
gtc_deframer-revd,excepted_endpoints,1468
gtc_deframer-revd,exceptions,13
gtc_deframer-revd,hold_slack_ns,0.125269
gtc_deframer-revd,max_delays_ns,12.86
gtc_deframer-revd,period_ns,12.86
gtc_deframer-revd,power_mw,51.0245
gtc_deframer-revd,setup_slack_ns,0.504601
gtc_deframer-revd,synth_cells,20376
gtc_deframer-revd,timed_endpoints,31084
gtc_deframer-revd,wire_length_um,1.84113e+06
gtc_deframer-revd1,bench_cycles,8954
gtc_deframer-revd1,bench_line_words_per_cycle,1
gtc_deframer-revd1,bench_payload_latency_cycles,12
gtc_deframer-revd1,cell_area_um2,355687
gtc_deframer-revd1,cells_changed,0
gtc_deframer-revd1,core_area_um2,4.23059e+06
gtc_deframer-revd1,die_area_um2,4.31988e+06
gtc_deframer-revd1,excepted_endpoints,1472
gtc_deframer-revd1,exceptions,13
gtc_deframer-revd1,hold_slack_ns,0.127398
gtc_deframer-revd1,max_delays_ns,12.86
gtc_deframer-revd1,period_ns,12.86
gtc_deframer-revd1,power_mw,51.0304
gtc_deframer-revd1,setup_slack_ns,0.503809
gtc_deframer-revd1,synth_cells,20454
gtc_deframer-revd1,timed_endpoints,31092
gtc_deframer-revd1,wire_length_um,1.84401e+06
gtc_deframer_compact,bench_cycles,8954
gtc_deframer_compact,bench_line_words_per_cycle,1
gtc_deframer_compact,bench_payload_latency_cycles,12
gtc_deframer_compact,cell_area_um2,341693
gtc_deframer_compact,core_area_um2,3.21856e+06
gtc_deframer_compact,die_area_um2,3.29997e+06
gtc_deframer_compact,excepted_endpoints,1446
gtc_deframer_compact,exceptions,13
gtc_deframer_compact,hold_slack_ns,0.12375
gtc_deframer_compact,max_delays_ns,12.86
gtc_deframer_compact,period_ns,12.86
gtc_deframer_compact,power_mw,49.523
gtc_deframer_compact,setup_slack_ns,0.27301
gtc_deframer_compact,synth_cells,20419
gtc_deframer_compact,timed_endpoints,31233
gtc_deframer_compact,wire_length_um,1.82395e+06
gtc_deframer_lp,bench_cycles,8954
gtc_deframer_lp,bench_line_words_per_cycle,1
gtc_deframer_lp,bench_payload_latency_cycles,12
gtc_deframer_lp,cell_area_um2,345558
gtc_deframer_lp,cell_power_mw,12.7469
gtc_deframer_lp,core_area_um2,4.23059e+06
gtc_deframer_lp,die_area_um2,4.31988e+06
gtc_deframer_lp,excepted_endpoints,1482
gtc_deframer_lp,exceptions,13
gtc_deframer_lp,hold_slack_ns,0.126022
gtc_deframer_lp,max_delays_ns,12.86
gtc_deframer_lp,period_ns,12.86
gtc_deframer_lp,power_mw,34.4846
gtc_deframer_lp,setup_slack_ns,0.430985
gtc_deframer_lp,synth_cells,20321
gtc_deframer_lp,timed_endpoints,31338
gtc_deframer_lp,wire_length_um,1.83017e+06

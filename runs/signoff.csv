name,figure,value
pfp_part,bench_row_cycles,72
pfp_part,cell_area_um2,3338.91
pfp_part,core_area_um2,9871.24
pfp_part,die_area_um2,10087.9
pfp_part,excepted_endpoints,0
pfp_part,exceptions,4
pfp_part,hold_slack_ns,0.00262
pfp_part,period_ns,0.952
pfp_part,power_mw,35.6229
pfp_part,setup_slack_ns,0.010042
pfp_part,synth_cells,22691
pfp_part,timed_endpoints,12084
pfp_part,wire_length_um,102503
pfp_part_1050,bench_row_cycles,72
pfp_part_1050,cell_area_um2,3397.77
pfp_part_1050,core_area_um2,9871.24
pfp_part_1050,die_area_um2,10087.9
pfp_part_1050,excepted_endpoints,0
pfp_part_1050,exceptions,4
pfp_part_1050,hold_slack_ns,0.005326
pfp_part_1050,period_ns,0.952
pfp_part_1050,power_mw,35.7466
pfp_part_1050,setup_slack_ns,0.045778
pfp_part_1050,synth_cells,22602
pfp_part_1050,timed_endpoints,12080
pfp_part_1050,wire_length_um,107078
pfp_part_1100,bench_row_cycles,72
pfp_part_1100,cell_area_um2,3397.77
pfp_part_1100,core_area_um2,9871.24
pfp_part_1100,die_area_um2,10087.9
pfp_part_1100,excepted_endpoints,0
pfp_part_1100,exceptions,4
pfp_part_1100,hold_slack_ns,0.005326
pfp_part_1100,period_ns,0.909
pfp_part_1100,power_mw,36.8158
pfp_part_1100,setup_slack_ns,0.014633
pfp_part_1100,synth_cells,22602
pfp_part_1100,timed_endpoints,12080
pfp_part_1100,wire_length_um,107078
pfp_part_eco,bench_row_cycles,72
pfp_part_eco,cell_area_um2,3344.55
pfp_part_eco,core_area_um2,9871.24
pfp_part_eco,die_area_um2,10087.9
pfp_part_eco,excepted_endpoints,0
pfp_part_eco,exceptions,4
pfp_part_eco,hold_slack_ns,0.007676
pfp_part_eco,period_ns,0.952
pfp_part_eco,power_mw,35.6725
pfp_part_eco,setup_slack_ns,0.009016
pfp_part_eco,synth_cells,22691
pfp_part_eco,timed_endpoints,12084
pfp_part_eco,wire_length_um,102609
pfp_top,bench_row_cycles,72
pfp_top,cell_area_um2,2965.31
pfp_top,core_area_um2,125019
pfp_top,die_area_um2,126645
pfp_top,excepted_endpoints,798
pfp_top,exceptions,14
pfp_top,hold_slack_ns,0.005614
pfp_top,max_delays_ns,0.952
pfp_top,period_ns,0.952
pfp_top,power_mw,297.217
pfp_top,setup_slack_ns,0.017532
pfp_top,synth_cells,15733
pfp_top,timed_endpoints,16431
pfp_top,wire_length_um,274504
pfp_top_1050,bench_row_cycles,72
pfp_top_1050,cell_area_um2,3390.78
pfp_top_1050,core_area_um2,125019
pfp_top_1050,die_area_um2,126645
pfp_top_1050,excepted_endpoints,798
pfp_top_1050,exceptions,14
pfp_top_1050,hold_slack_ns,0.008718
pfp_top_1050,max_delays_ns,0.952
pfp_top_1050,period_ns,0.952
pfp_top_1050,power_mw,299.172
pfp_top_1050,setup_slack_ns,0.05747
pfp_top_1050,synth_cells,18165
pfp_top_1050,timed_endpoints,18867
pfp_top_1050,wire_length_um,280617
pfp_top_1100,bench_row_cycles,72
pfp_top_1100,cell_area_um2,3390.78
pfp_top_1100,core_area_um2,125019
pfp_top_1100,die_area_um2,126645
pfp_top_1100,excepted_endpoints,798
pfp_top_1100,exceptions,14
pfp_top_1100,hold_slack_ns,0.008718
pfp_top_1100,max_delays_ns,0.909
pfp_top_1100,period_ns,0.909
pfp_top_1100,power_mw,308.328
pfp_top_1100,setup_slack_ns,0.02347
pfp_top_1100,synth_cells,18165
pfp_top_1100,timed_endpoints,18867
pfp_top_1100,wire_length_um,280617
pfp_top_eco,bench_row_cycles,72
pfp_top_eco,cell_area_um2,2995.13
pfp_top_eco,core_area_um2,125019
pfp_top_eco,die_area_um2,126645
pfp_top_eco,excepted_endpoints,798
pfp_top_eco,exceptions,14
pfp_top_eco,hold_slack_ns,0.009193
pfp_top_eco,max_delays_ns,0.952
pfp_top_eco,period_ns,0.952
pfp_top_eco,power_mw,297.812
pfp_top_eco,setup_slack_ns,0.008223
pfp_top_eco,synth_cells,15733
pfp_top_eco,timed_endpoints,16431
pfp_top_eco,wire_length_um,275180
pfp_top_fix,bench_row_cycles,72
pfp_top_fix,cell_area_um2,3008
pfp_top_fix,core_area_um2,125019
pfp_top_fix,die_area_um2,126645
pfp_top_fix,excepted_endpoints,798
pfp_top_fix,exceptions,14
pfp_top_fix,hold_slack_ns,0.009586
pfp_top_fix,max_delays_ns,0.952
pfp_top_fix,period_ns,0.952
pfp_top_fix,power_mw,297.857
pfp_top_fix,setup_slack_ns,0.007455
pfp_top_fix,synth_cells,15614
pfp_top_fix,timed_endpoints,16431
pfp_top_fix,wire_length_um,276296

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

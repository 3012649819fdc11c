name,figure,value
rre_part,bench_line_return_cycles,9
rre_part,bench_read_issue_cycles,8
rre_part,bench_read_line_cycles,4
rre_part,cell_area_um2,6837.13
rre_part,core_area_um2,22327.1
rre_part,die_area_um2,23004.2
rre_part,excepted_endpoints,0
rre_part,exceptions,2
rre_part,hold_slack_ns,0.009821
rre_part,period_ns,0.909
rre_part,power_mw,45.2144
rre_part,setup_slack_ns,0.012614
rre_part,synth_cells,35211
rre_part,timed_endpoints,39728
rre_part,wire_length_um,499933
rre_top,bench_line_return_cycles,9
rre_top,bench_read_issue_cycles,8
rre_top,bench_read_line_cycles,4
rre_top,cell_area_um2,13355.4
rre_top,core_area_um2,141566
rre_top,die_area_um2,143279
rre_top,excepted_endpoints,6104
rre_top,exceptions,12
rre_top,hold_slack_ns,-0.05506
rre_top,max_delays_ns,10.909
rre_top,period_ns,0.909
rre_top,power_mw,241.73
rre_top,setup_slack_ns,-0.158556
rre_top,synth_cells,57003
rre_top,timed_endpoints,89666
rre_top,wire_length_um,1.16037e+06

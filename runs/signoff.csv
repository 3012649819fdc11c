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
rre_part,power_mw,45.017
rre_part,setup_slack_ns,0.012614
rre_part,synth_cells,35211
rre_part,timed_endpoints,39728
rre_part,wire_length_um,499933

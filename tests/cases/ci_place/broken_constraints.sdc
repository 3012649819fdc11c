source flow/sdc/rre_part.sdc

# A port that the partition does not have, and an output left without its budget.
set_input_delay -clock clk 300 [get_ports lreq_parity]
unset_output_delay -clock clk [get_ports stat_mem_error]

source flow/common.tcl
load_stage gplace.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# ELECTRICAL REPAIR
# repair_design leaves nets held constant by case analysis alone, so scan_en is freed while it runs.
# Its load of one SE pin a flop would otherwise hang unbuffered on the port.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift" ? 1 : 0}] [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1

# SETUP REPAIR
# Hold waits for the clock tree.
repair_timing -setup -repair_tns $tns_end_percent -verbose
global_connect

report_worst_slack -max -digits 1
report_tns -digits 1

save_stage resize.odb

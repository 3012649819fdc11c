source flow/common.tcl
load_stage resize.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# LEGALIZATION
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# SETUP REPAIR
# Legalization moves cells off their placed spots, so setup is repaired once more on legal positions.
repair_timing -setup -repair_tns $tns_end_percent -verbose
detailed_placement -max_displacement $max_displacement
optimize_mirroring
global_connect

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations after detailed placement"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage placed.odb
write_def $build/placed.def

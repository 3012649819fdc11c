source flow/common.tcl
load_tree_stage eco.odb
# A level without the step passes its routed database on unchanged.
if {![info exists vt_setup_margin]} {
  puts "threshold swap: none at this level"
  save_stage vt.odb
  exit
}

# THRESHOLD SWAP ON THE ROUTED WIRES
# The ECO round's second route moves setup by a few ps from the wires that the round repaired on
# (r19: -0.8 ps at SS in sign-off, two clock-gate enables). A faster threshold of the same cell has
# the same outline and pins, so the route stays as it is and only the netlist and GDS change.
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/vt_start.spef
# The resizer tells the global router of each cell it swaps, which crashes outside an incremental
# route (addDirtyNet), so the step works inside one, on fresh guides that nothing routes from.
global_route -congestion_iterations $congestion_iterations
global_route -start_incremental
foreach corner $repair_corners {
  read_spef -corner $corner $build/vt_start.spef
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
utl::teeFileBegin $reports/vt_timing.txt
puts "before the swap"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
utl::teeFileEnd

set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $vt_setup_margin -sequence vt_swap -verbose

# Every swapped cell must keep its outline, or the route would no longer fit it.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the threshold swap added $name"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old ne $new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "$name changed outline: [$old getName] to [$new getName]"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the threshold swap removed cells"
}

utl::teeFileAppendBegin $reports/vt_timing.txt
puts "after the swap of $swapped cells"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
utl::teeFileEnd

save_stage vt.odb

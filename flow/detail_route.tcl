source flow/common.tcl
load_tree_stage grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build/reports
file mkdir $reports

# PARTITION EDGES
# r11's abstract blocks the partition's layers from the core's edge inward, but later layouts reach
# into the core margin (r15), so the top keeps its wires out of the margin along each partition's
# west and east edges.
if {[info exists partition_master]} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $partition_edge_strip]
  foreach inst [instances_of $partition_master] {
    set box [$inst getBBox]
    foreach index {1 2 3 4 5 6} {
      set layer [$tech findLayer M$index]
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
      odb::dbObstruction_create $block $layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# ROUTE
# The last few violations held the router in its stubborn-tile rounds for hours (r08, r10), so a
# first pass may stop it early with ROUTE_ITERATIONS.
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set detail_route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -droute_end_iter $detail_route_iterations -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $reports/route_antennas.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
  set antennas [check_antennas -report_file $reports/route_antennas.txt]
}
puts "antenna violations after detailed route: $antennas"

if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}

# The router's marker count is the number of violation entries in its report.
set handle [open $reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detailed route violations: $markers"

save_stage route.odb

source flow/common.tcl
load_tree_stage grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build/reports
file mkdir $reports

# PARTITION EDGES
# The global route stage blocks the partitions' west and east core margins (block_partition_edges);
# a database routed globally before that gets the blockages here.
block_partition_edges

# ROUTE
# The last few violations held the router in its stubborn-tile rounds for hours (r08, r10), so a
# first pass may stop it early with ROUTE_ITERATIONS.
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set detail_route_iterations $::env(ROUTE_ITERATIONS)
}
# The marker report is written after every round as well, so that a long route can be read while it runs.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -droute_end_iter $detail_route_iterations -drc_report_iter_step 1 -verbose 1

proc route_markers {report} {
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# ANTENNAS
# Jumpers send the router through its rounds again, which on a route that a bounded pass left with
# violations would take as long as the route itself, so antennas are then only counted.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
set markers [route_markers $reports/route_drc.rpt]
if {$antennas > 0 && $markers > 0} {
  puts "antenna repair left out: the route has $markers violations"
} elseif {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
  set antennas [check_antennas -report_file $reports/route_antennas.txt]
}
puts "antenna violations after detailed route: $antennas"

# A route with open nets fails the stage, but its database is kept apart for reading.
if {![design_is_routed -verbose]} {
  write_db $build/route_open.odb
  error "nets are left unrouted (database in route_open.odb)"
}

# The router's marker count is the number of violation entries in its report.
puts "detailed route violations: [route_markers $reports/route_drc.rpt]"

save_stage route.odb

source flow/common.tcl
# ECO_FROM_PLACED takes up a round whose route was lost from its repaired placement (eco_placed.odb).
set from_placed [expr {[info exists ::env(ECO_FROM_PLACED)] && $::env(ECO_FROM_PLACED)}]
load_tree_stage [expr {$from_placed ? "eco_placed.odb" : "route.odb"}]
# A level without the round passes its routed database on unchanged.
if {![info exists eco_round] || !$eco_round} {
  puts "ECO: no round at this level"
  save_stage eco.odb
  exit
}
keep_unbuffered_ports

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

if {!$from_placed} {
  # EXTRACTED PARASITICS
  # The routed clock and the long enable wires to the gate clones came out later than their
  # global-route estimate (r15a), so the last repair round reads the extracted wires.
  # The resizer tells the global router of every net it changes, which crashes outside an incremental
  # route (addDirtyNet), and the saved database has no guides for it, so the round routes globally
  # first and works inside an incremental route.
  global_route -congestion_iterations $congestion_iterations {*}[layer_assignment_args] \
    {*}[allow_congestion_args]
  global_route -start_incremental {*}[allow_congestion_args]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/eco_start.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $build/eco_start.spef
  }
  utl::teeFileBegin $reports/eco_timing.txt
  puts "before the round"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  utl::teeFileEnd

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # CLOCK
  # A level whose tree was balanced on the placement estimate sets its delay chains again on the
  # extracted arrivals (flow/clock_balance.tcl).
  if {[info exists eco_clock_balance] && $eco_clock_balance} {
    source flow/clock_balance.tcl
    set partition_taps {}
    foreach inst [instances_of $partition_master] {
      set driver [[[$inst findITerm $clock_port] getNet] getFirstOutput]
      lappend partition_taps [[$driver getInst] getName] [$inst getName]
    }
    set latency [balance_view_latency $partition_views/rre_part_slow.lib]
    set register_net [[[$block findInst clk_registers] findITerm Y] getNet]
    utl::teeFileBegin $reports/eco_clock.txt
    puts "partition latency from its view: [format %.1f $latency] ps"
    foreach line [balance_top_clock [$register_net getName] $partition_taps $latency $clock_delay_buffer \
        $clock_delay_step_ps] {
      puts $line
    }
    utl::teeFileEnd
  }

  # REPAIR
  # Setup is mended by cell size and threshold only. New buffers would need a tree built from the
  # global routes, which the rebuilt route does not give for every net (RSZ-0074, r15e), and moves
  # that rewire cells in place (buffer removal, pin swaps, gate clones) are left out as well.
  if {![info exists eco_setup] || $eco_setup} {
    # A level with many failing endpoints bounds the pass (eco_setup_bounds).
    repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent -skip_buffering \
      -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose \
      {*}[expr {[info exists eco_setup_bounds] ? $eco_setup_bounds : {}}]
  }
  # Slew is read on the same wires, before the hold repair and again after its buffers. After r17b's
  # round, sign-off read 6 pins over 320 ps at SS on three long nets, which the round had left alone.
  if {[info exists eco_slew_limit]} {
    mend_slew $eco_slew_limit $eco_slew_split $eco_slew_buffer
  }
  set eco_hold [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold -max_buffer_percent $hold_buffer_percent -verbose
  set_dont_use [get_lib_cells $hold_cells]

  if {[info exists eco_slew_limit]} {
    mend_slew $eco_slew_limit $eco_slew_split $eco_slew_buffer
  }

  # Cells that the round left alone stay where they are while the new and resized ones legalize.
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "$violations placement violations after the ECO round"
  }
  utl::teeFileAppendBegin $reports/eco_timing.txt
  puts "after the repair, on the extracted wires of the first route (new nets without wires)"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  utl::teeFileEnd
  # The repaired placement is kept, and ECO_REPAIR_ONLY stops there to judge a round before its route.
  save_stage eco_placed.odb
  if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
    exit
  }
}

# The detailed router keeps a net's old wires beside its new ones: with only the changed nets
# cleared, its first round counted 1.1 million violations where the first route had 12,000 (r15e).
# So every signal net loses its wires and the round routes the whole level again on the new guides.
set changed 0
foreach inst [expr {$from_placed ? {} : [$block getInsts]}] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$from_placed} {
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/eco_congestion.rpt \
    {*}[layer_assignment_args] {*}[allow_congestion_args]
} else {
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed cells new, resized or moved"
  # Every call sets the router's congestion rule anew, so the closing call repeats it (GRT-0232, r32).
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt {*}[allow_congestion_args]
}

# ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
if {![design_is_routed -verbose]} {
  error "nets are left unrouted after the ECO round"
}
set handle [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "ECO route violations: $markers"

save_stage eco.odb

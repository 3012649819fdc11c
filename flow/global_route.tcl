source flow/common.tcl
# The top starts from its tree moved onto the partition's final LEF (the Makefile's ROUTE_START).
load_tree_stage [expr {[info exists ::env(ROUTE_START)] ? $::env(ROUTE_START) : "cts.odb"}]
keep_unbuffered_ports

set_dont_use $dont_use_cells
# The top skips setup repair in this pass: after its tree each move took about six seconds with
# 2,110 endpoints failing on the band's skew, and -max_iterations did not stop it.
set repair_setup [expr {![info exists skip_setup_repair] || !$skip_setup_repair}]
# Margins for repair on global-route parasitics, where the level sets them apart from the tree's.
set route_setup_margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : $setup_margin}]
set route_hold_margin [expr {[info exists grt_hold_margin] ? $grt_hold_margin : $hold_margin}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
file mkdir $reports
# Before the first route, so that the guides go round the partitions' edge margins: r20's detailed
# route, which alone knew of them, left 392 of its 406 violations beside them at two channel mouths.
block_partition_edges

# CLOCK RULES
# The tree builder gives the root net of every tree a double-spacing rule. The roots of the issue
# queue's gated trees run side by side up the strip west of the banks, where these rules alone
# overflow M3 and M5, so they are taken off.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# USEFUL SKEW AT THE GATES
# A gate's enable must arrive by the gate's own clock edge, which is a group driver ahead of the
# registers that launch the enable, and the bank write gates missed by up to 51 ps after repair at
# global route. Where an enable still misses after repair, a chain of buffers delays the gate's
# clock, as far as the registers behind the gate have room to launch later. Hold repair follows.
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

proc skew_late_gates {} {
  set master [[ord::get_db] findMaster $::gate_skew_buffer]
  set block [ord::get_db_block]
  set skewed 0
  set added 0
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set need [expr {$::gate_skew_margin_ps - [pin_slack [get_pins $name/ENA]]}]
    if {$need <= 0} {
      continue
    }
    set room 1e9
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"] {
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        set room [expr {min($room, [pin_slack $output] - $::setup_margin)}]
      }
    }
    set count [expr {int(ceil(min($need, $room, $::gate_skew_max_ps) / $::gate_skew_step_ps))}]
    if {$count < 1} {
      continue
    }
    set inst [$block findInst $name]
    set input [$inst findITerm CLK]
    set net [$input getNet]
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master ${name}_skew$index]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clknet_${name}_skew$index]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $input connect $net
    incr skewed
    incr added $count
  }
  puts "useful skew: $added buffers ahead of $skewed clock gates"
}

# ROUTE
# Without -allow_congestion the router stops on overflow, so detailed routing never starts on it.
# The top allows a few, which detailed routing clears.
set route_args [list -congestion_iterations $congestion_iterations -verbose \
  {*}[allow_congestion_args]]
lappend route_args {*}[layer_assignment_args]
# Each round of repair below changes the netlist inside an incremental route. At the top, the
# incremental route after repair_design ran 90 minutes on one thread without ending (r16c), while a
# whole route takes 12 minutes, so the top routes everything again after each round instead.
set full_reroute [expr {[info exists grt_full_reroute] && $grt_full_reroute}]
proc begin_changes {} {
  if {!$::full_reroute} {
    global_route -start_incremental {*}[allow_congestion_args]
  }
}
proc end_changes {report} {
  if {$::full_reroute} {
    global_route {*}$::route_args -congestion_report_file $report
  } else {
    global_route -end_incremental -congestion_report_file $report {*}[allow_congestion_args]
  }
}
global_route {*}$route_args -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# REPAIR ON ROUTED PARASITICS
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
# Without a design limit the partitions' input pins go unchecked, and r25 left 336 of them over
# 320 ps, up to 2.5 ns on the broadcast bus.
if {[info exists design_max_slew_ps]} {
  set_max_transition $design_max_slew_ps [current_design]
}
repair_design -slew_margin $slew_margin -verbose
set_case_analysis [expr {$::SIGNOFF_MODE eq "shift" ? 1 : 0}] $test_ports
begin_changes
detailed_placement -max_displacement $max_displacement
end_changes $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing

# PARTITION TAPS ON ROUTED WIRES
# The tree balanced the partition taps on the placement estimate, which sees no detour. In r25 the
# trunk's two eastern segments were routed 231 and 204 um long over a 124 um span, and u_part3's pin
# came 139 ps after u_part0's. Each tap's delay chain is fitted again here, over a few rounds, so
# that every partition pin meets the latest one, which loses its chain.
proc partition_taps {} {
  set taps [dict create]
  foreach inst [instances_of $::partition_master] {
    set pin [get_pins [$inst getName]/$::clock_port]
    set tap [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set chain {}
    set head [$tap findITerm A]
    while {1} {
      set driver [[$head getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::clock_delay_buffer} {
        break
      }
      set chain [linsert $chain 0 [$driver getInst]]
      set head [[$driver getInst] findITerm A]
    }
    set chain_delay [expr {[get_property [get_pins [$tap getName]/A] arrival_max_rise] - \
      [get_property [get_pins [[$head getInst] getName]/A] arrival_max_rise]}]
    dict set taps [$inst getName] [list $tap $chain [get_property $pin arrival_max_rise] $chain_delay]
  }
  return $taps
}

# insert_buffer stops with SIGFPE here (legalCellPos), so the delay cells are made in the database,
# as the useful-skew chains are. The resizer then refuses the changed netlist (EST-0104), so the
# chains are fitted after repair_design, legalized and routed again with everything else (r26b).
if {[info exists partition_master]} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
  set routed_delays 0
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set taps [partition_taps]
    set buffers [tcl::mathop::+ {*}[lmap entry [dict values $taps] {llength [lindex $entry 1]}]]
    set step [expr {$buffers ? [tcl::mathop::+ {*}[lmap entry [dict values $taps] {lindex $entry 3}]] / $buffers : \
      $clock_delay_step_ps}]
    set target [tcl::mathfunc::max {*}[lmap entry [dict values $taps] {expr {[lindex $entry 2] - [lindex $entry 3]}}]]
    dict for {name entry} $taps {
      lassign $entry tap chain arrival
      set count [expr {max(0, [llength $chain] + round(($target - $arrival) / $step))}]
      while {[llength $chain] > $count} {
        set last [lindex $chain end]
        set output [[$last findITerm Y] getNet]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect [[$last findITerm A] getNet]
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        set chain [lrange $chain 0 end-1]
      }
      while {[llength $chain] < $count} {
        set name [$tap getName]_routed_delay[incr routed_delays]
        set buffer [odb::dbInst_create $block $delay_master $name]
        $buffer setLocation {*}[$tap getLocation]
        $buffer setPlacementStatus PLACED
        set input [$tap findITerm A]
        set net [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $input connect $net
        lappend chain $buffer
      }
    }
  }
  dict for {name entry} [partition_taps] {
    puts [format "%s/%s at %.1f ps behind %d delay buffers" $name $clock_port [lindex $entry 2] [llength [lindex $entry 1]]]
  }
  begin_changes
  detailed_placement -max_displacement $max_displacement
  end_changes $reports/grt_congestion_clock.rpt
  estimate_parasitics -global_routing
  dict for {name entry} [partition_taps] {
    puts [format "%s/%s at %.1f ps after the route" $name $clock_port [lindex $entry 2]]
  }
}

if {$repair_setup} {
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $tns_end_percent -verbose
}
# The chains are added inside an incremental route, since the router must know their nets before
# the legalizer moves their cells (a crash in addDirtyNet otherwise). So a level that routes
# everything again after each round leaves this step out.
if {[info exists gate_skew_buffer] && !$full_reroute} {
  global_route -start_incremental {*}[allow_congestion_args]
  skew_late_gates
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_skew.rpt
  estimate_parasitics -global_routing
  if {$repair_setup} {
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns $tns_end_percent -verbose
  }
}
# The top's hold cells went in after its tree. At global route, mend_hold ran 35 minutes on the top
# without ending its first round (r18), so the top leaves hold here.
if {![info exists grt_hold_repair] || $grt_hold_repair} {
  unset_dont_use [get_lib_cells $hold_cells]
  begin_changes
  mend_hold [lindex $hold_cells end] $hold_mend_room $hold_mend_rounds $route_hold_margin
  detailed_placement -max_displacement $max_displacement
  if {!$full_reroute} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  if {!$full_reroute} {
    global_route -start_incremental {*}[allow_congestion_args]
  }
  mend_hold [lindex $hold_cells 0] $hold_mend_room
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement -max_displacement $max_displacement
  end_changes $reports/grt_congestion_timing.rpt
}

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations after repair at global route"
}

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules and the library has no diode, so a violation
# found here could only be mended by layer jumpers.
set antennas [check_antennas -report_file $reports/grt_antennas.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $reports/grt_antennas.txt]
}
puts "antenna violations after global route: $antennas"

# REPORTS
global_connect
estimate_parasitics -global_routing
utl::teeFileBegin $reports/grt_timing.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_design_area
utl::teeFileEnd

save_stage grt.odb

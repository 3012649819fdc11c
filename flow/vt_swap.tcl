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
repair_timing -setup -setup_margin $vt_setup_margin -sequence vt_swap -verbose \
  {*}[expr {[info exists vt_setup_bounds] ? $vt_setup_bounds : {}}]

# SLEW ON THE ROUTED WIRES
# The ECO round mends slew on the wires from before its route, which moves a few pins past the
# limit (r22: a clock-gate enable at 320.3 ps). Their drivers take the next faster threshold.
if {[info exists vt_slew_limit]} {
  set_max_transition $vt_slew_limit [current_design]
  set drivers {}
  foreach pin [slew_violators] {
    lappend drivers {*}[get_full_name [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] \
      -filter "direction==output"]]
  }
  foreach driver [lsort -unique $drivers] {
    set inst [get_cells -of_objects [get_pins $driver]]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    # A partition's output pin has no threshold to swap.
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell]} {
      puts "slew: $driver is a pin of $cell, which has no threshold flavours"
      continue
    }
    set faster [dict get {L R R SL SL {}} [regsub {^.*_ASAP7_75t_} $cell {}]]
    if {$faster eq ""} {
      puts "slew: $driver is on the fastest threshold already"
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */[regsub {_ASAP7_75t_[A-Z]+$} $cell {}]_ASAP7_75t_$faster] 0]
    puts "slew: $driver from $cell to the $faster threshold"
  }
  report_check_types -max_slew -violators -digits 1
}

# Every swapped cell must keep its outline, or the route would no longer fit it.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the threshold swap added $name"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old ne $new} {
    # A bounded pass can also size a cell up (r31: AND2x2 to AND2x4 among 863 swaps), which the route
    # would not fit: such a change is left out of the routed copy below.
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      puts "threshold swap: $name changed outline, [$old getName] to [$new getName], left out"
      continue
    }
    lappend swaps $name [$new getName]
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the threshold swap removed cells"
}

utl::teeFileAppendBegin $reports/vt_timing.txt
puts "after the swap of [expr {[llength $swaps] / 2}] cells"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
utl::teeFileEnd

# In the incremental route the global router drops the detailed wires of every net on a swapped
# cell (r19b: 27 nets open in sign-off's LVS). So the swaps go onto a fresh copy of the routed
# database, which no router watches, and that copy is saved with its wires whole.
proc nets_without_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set session_unwired [nets_without_wires $block]
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $build/eco.odb
set fresh_block [[$fresh getChip] getBlock]
set unwired [nets_without_wires $fresh_block]
foreach {name master} $swaps {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
}
if {[nets_without_wires $fresh_block] != $unwired} {
  error "nets lost their wires in the swap"
}
puts "threshold swap: [expr {[llength $swaps] / 2}] cells; nets without wires: $unwired in the routed database\
  before and after, $session_unwired in the session's own copy after the incremental route"
odb::write_db $fresh $build/vt.odb

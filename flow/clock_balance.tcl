# CLOCK BALANCE ON THE EXTRACTED WIRES
# The top's tree is balanced on the placement estimate (clock_tree_top.tcl). On the routed wires
# its upper levels came out 63 to 116 ps later, and unevenly: the band's leaves reached 632 to 699 ps
# at SS against 562 to 580 ps on the estimate, while the partition pins read 353 to 400 ps (r30).
# Each delay chain ahead of a leaf or a partition tap is therefore set again on the extracted
# arrivals. A group's floor is its arrival with its chain taken out; every group is brought to the
# latest floor, which a group with no chain reaches.
#
# Needs extracted parasitics, read for the slow corner.

proc balance_db {} {
  return [ord::get_db]
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The delay buffers in a row ahead of the head's input, from the source side onward: cells of the
# delay master that drive nothing else, whatever stage made them (the tree's key_delay_N, global
# route's key_routed_delayN).
proc balance_chain {head master} {
  set chain {}
  set current $head
  while {1} {
    set net [[$current findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master || \
        [llength [$net getITerms]] != 2} {
      break
    }
    set current [$driver getInst]
    set chain [linsert $chain 0 $current]
  }
  return $chain
}

# The clock pins of the registers behind a leaf: through its loads' gates and group drivers.
proc balance_leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # An SRAM's own buffer hangs on the leaf's output (hang_srams); the leaf is judged by its registers.
    if {$master in $::clock_buffers} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {$output eq "NULL"} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
  }
  return $pins
}

# Puts count delay buffers of the given master between the chain's source and the head, beside
# the head. The old chain goes first, and whatever else hung on its last net moves to the new one.
proc balance_set_chain {head chain count master} {
  set block [ord::get_db_block]
  set last [[$head findITerm A] getNet]
  set source [expr {[llength $chain] ? [[[lindex $chain 0] findITerm A] getNet] : $last}]
  set loads [lmap iterm [$last getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set outputs [lmap inst $chain {[$inst findITerm Y] getNet}]
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  foreach output $outputs {
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set name [$head getName]_wire_delay_$index
    set inst [odb::dbInst_create $block [[balance_db] findMaster $master] $name]
    $inst setLocation {*}[$head getLocation]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# groups: a list of {head pins offset}. Returns the report lines.
proc balance_groups {groups master default_step} {
  set rows {}
  set steps {}
  foreach group $groups {
    lassign $group head pins offset
    set chain [balance_chain $head $master]
    set start [expr {[llength $chain] ? "[[lindex $chain 0] getName]/A" : "[$head getName]/A"}]
    set delay [expr {[balance_arrival [$head getName]/A] - [balance_arrival $start]}]
    set arrival [expr {[balance_mean [lmap pin $pins {balance_arrival $pin}]] + $offset}]
    set own [expr {[llength $chain] ? $delay / [llength $chain] : ""}]
    if {$own ne ""} {
      lappend steps $own
    }
    lappend rows [list $head $chain $arrival [expr {$arrival - $delay}] $own]
  }
  # A chain's own buffers give its step, which runs from about 20 ps in a partition tap's chain to
  # 25 ps in a leaf's; a group without a chain takes the median.
  set median [expr {[llength $steps] ? [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]] : $default_step}]
  set target [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set lines [list [format "%d groups, one delay buffer %.1f ps (median on the extracted wires), target %.1f ps" \
    [llength $rows] $median $target]]
  set before {}
  set after {}
  set added 0
  foreach row $rows {
    lassign $row head chain arrival floor own
    set step [expr {$own ne "" && $own > 1.0 ? $own : $median}]
    set count [expr {max(0, int(round(($target - $floor) / $step)))}]
    lappend before $arrival
    lappend after [expr {$floor + $count * $step}]
    if {$count != [llength $chain]} {
      balance_set_chain $head $chain $count $master
    }
    incr added [expr {$count - [llength $chain]}]
    lappend lines [format "  %-34s %2d -> %2d delay buffers, %.1f ps, expected %.1f ps" [$head getName] \
      [llength $chain] $count $arrival [lindex $after end]]
  }
  lappend lines [format "arrivals from %.1f to %.1f ps before, %.1f to %.1f ps expected; %+d delay buffers" \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $added]
  return $lines
}

# The band's leaves, the tree builder's clkbuf_leaf_* buffers on the register tap's tree, and each
# partition's tap with the partition's latency from its slow view.
proc balance_top_clock {register_net partition_taps partition_latency_ps master default_step} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_leaf_*_$register_net" $name]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set pins [expr {$net eq "NULL" ? {} : [balance_leaf_pins $net]}]
    if {[llength $pins]} {
      lappend groups [list $inst $pins 0.0]
    }
  }
  foreach {tap partition} $partition_taps {
    lappend groups [list [$block findInst $tap] [list $partition/clk] $partition_latency_ps]
  }
  return [balance_groups $groups $master $default_step]
}

# The partition's registers sit midway between the earliest and the latest clock tree path of its
# slow view, as the tree was balanced (clock_tree_top.tcl).
proc balance_view_latency {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> latency($side)]} {
      error "$path has no ${side}_clock_tree_path"
    }
  }
  return [expr {($latency(min) + $latency(max)) / 2.0}]
}

# REGISTER GROUPS
# Every register on a clock net is put behind exactly one group driver: a clone of its gate, or a
# buffer of about the gate's delay for a free register. A group holds up to clock_group_size
# registers within clock_group_span, split by location. A stand-in register takes each driver's
# place while the tree builder runs, so that one balanced tree reaches every driver at the same
# depth, and the drivers take their places on its leaves afterwards.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size loads within span (half the perimeter of their box, dbu), halved along the
# longer side
proc split_loads {loads size span} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && $width + $height <= $span || $count == 1} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set groups [expr {max(2, int(ceil($count / double($size))))}]
  set first [expr {max(1, int(round($count * ($groups / 2) / double($groups))))}]
  return [concat [split_loads [lrange $loads 0 $first-1] $size $span] \
    [split_loads [lrange $loads $first end] $size $span]]
}

proc group_master {sizes count} {
  foreach {most master} $sizes {
    if {$count <= $most} {
      return [[ord::get_db] findMaster $master]
    }
  }
  error "no driver size for $count registers"
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [$iterm getInst]
      if {[$sink getMaster] eq $::stand_in_master || [string match ICG* [[$sink getMaster] getName]]} {
        continue
      }
      if {![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
        error "[$net getName] drives [$sink getName], which is not a register"
      }
      lappend loads [concat [iterm_center $iterm] [list $iterm]]
    }
  }
  return $loads
}

# The driver moves to its group's centre, and a stand-in register takes its place on the clock.
set stand_ins {}
set group_buffers -1
proc stand_in_for {driver input output group} {
  foreach load $group {
    lassign $load load_x load_y iterm
    if {[$iterm getNet] ne $output} {
      $iterm disconnect
      $iterm connect $output
    }
    incr x $load_x
    incr y $load_y
  }
  $driver setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $driver setPlacementStatus PLACED
  set stand_in [odb::dbInst_create $::block $::stand_in_master clock_stand_in_[llength $::stand_ins]]
  $stand_in setLocation {*}[$driver getLocation]
  $stand_in setPlacementStatus PLACED
  [$stand_in findITerm CLK] connect $::group_root
  lappend ::stand_ins [list $stand_in $driver $input]
}

# Gates and registers on the given clock net are grouped, each group driver behind a stand-in.
proc add_register_groups {root} {
  set ::group_root $root
  set ::block [ord::get_db_block]
  set ::stand_in_master [[ord::get_db] findMaster $::clock_stand_in]
  set first [llength $::stand_ins]
  set span [ord::microns_to_dbu $::clock_group_span]
  foreach gate [instances_of ICG*] {
    if {[[$gate findITerm CLK] getNet] ne $::group_root} {
      continue
    }
    [$gate findITerm CLK] disconnect
    set gated [[$gate findITerm GCLK] getNet]
    set index 0
    foreach group [split_loads [register_loads $gated] $::clock_group_size $span] {
      if {$index == 0} {
        set clone $gate
        set output $gated
      } else {
        set clone [odb::dbInst_create $::block [$gate getMaster] [$gate getName]_clone$index]
        foreach pin {ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $::block [$gated getName]_clone$index]
        $output setSigType CLOCK
        [$clone findITerm GCLK] connect $output
      }
      $clone swapMaster [group_master $::clock_gate_sizes [llength $group]]
      stand_in_for $clone CLK $output $group
      incr index
    }
  }
  set gate_count [expr {[llength $::stand_ins] - $first}]

  set index 0
  foreach group [split_loads [register_loads $::group_root] $::clock_group_size $span] {
    set name group_[incr ::group_buffers]
    set buffer [odb::dbInst_create $::block [group_master $::clock_group_buffers [llength $group]] clkbuf_$name]
    set output [odb::dbNet_create $::block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    stand_in_for $buffer A $output $group
    incr index
  }
  puts "$gate_count gate clones and $index group buffers on [$::group_root getName]"
}

# The tree builder can leave a sink off (one stand-in in 1,116 in a trial): such a driver takes the
# leaf of the nearest stand-in on the tree.
proc nearest_clocked {stand_in stand_ins} {
  lassign [$stand_in getLocation] x y
  set best ""
  foreach pair $stand_ins {
    set other [lindex $pair 0]
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Each group driver takes its stand-in's place on the tree.
proc drivers_to_tree {} {
  set drivers {}
  foreach entry $::stand_ins {
    lassign $entry stand_in driver input
    set leaf [[$stand_in findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      set leaf [nearest_clocked $stand_in $::stand_ins]
      puts "[$driver getName] was left off the tree and is clocked from [$leaf getName], as its neighbour"
    }
    lappend drivers [list $driver $input $leaf]
  }
  foreach entry $::stand_ins {
    set stand_in [lindex $entry 0]
    [$stand_in findITerm CLK] disconnect
    odb::dbInst_destroy $stand_in
  }
  foreach entry $drivers {
    lassign $entry driver input leaf
    [$driver findITerm $input] connect $leaf
  }
}

# Nets at the bottom of the tree below a net, which drive group drivers or macros and no further
# tree buffer, with the buffer driving each. Dummy loads that balance a branch are buffers or
# inverters outside the tree's list.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set ends_here 0
    set branches 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::clock_buffers || ([info exists ::clock_delay_buffer] && $master eq $::clock_delay_buffer)} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
          incr branches
        }
      } else {
        set ends_here 1
      }
    }
    if {$ends_here && !$branches && $current ne $net} {
      lappend leaves [list $current [[$current getFirstOutput] getInst]]
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own, fed from the input of the leaf nearest its clock pin, so that
# its 25 fF clock pin loads no branch of the tree. The SRAM is then clocked one stage, the group
# driver, ahead of the registers around it. Its inputs come straight from registers and need 50 ps
# of hold, which the earlier edge covers without delay buffers in the channel, and its read data
# gains the same time. Where deep logic feeds the SRAM's inputs (sram_clock_on_leaf), the buffer
# hangs on the leaf's output instead, beside the group drivers.
proc hang_srams {sram_pins roots} {
  set sram_buffer [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set leaves {}
  foreach root $roots {
    lappend leaves {*}[clock_leaves $root]
  }
  set index 0
  foreach iterm $sram_pins {
    lassign [iterm_center $iterm] x y
    set best ""
    foreach leaf $leaves {
      lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $leaf 1]]
      }
    }
    lassign $best distance leaf_buffer
    set source [[$leaf_buffer findITerm [expr {$::sram_clock_on_leaf ? "Y" : "A"}]] getNet]
    set buffer [odb::dbInst_create $::block $sram_buffer clkbuf_sram_$index]
    set net [odb::dbNet_create $::block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName] clock from [$source getName] by [$buffer getName], [microns $distance] um from the leaf"
    incr index
  }
}

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set partition_views $::env(PARTITION_DIR)

# Liberty of one corner, with the hardened partition's own view at the top.
proc read_libraries {{corner slow}} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat [dict get $::corner_libs $corner] $::sram_libs] {
    read_liberty $lib
  }
  if {$::design eq "rre_top"} {
    read_liberty $::partition_views/rre_part_$corner.lib
  }
}

# Once the tree is built, the SDC propagates the clocks and takes the port delays from the registers'
# mean arrival.
proc read_constraints {{tree_built 0}} {
  set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
  set ::clock_tree_built $tree_built
  source $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  # The platform's clock wire is far more resistive than M5, where the tree will run.
  set_wire_rc -clock -layer M5
}

proc load_stage {odb} {
  read_libraries
  read_db $::build/$odb
  read_constraints
}

# Several corners in one session, so that repair sees setup at the slow corner and hold at the fast.
# The SRAMs have only a typical view, which serves every corner.
proc read_corner_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $::corner_libs $corner] $::sram_libs] {
      read_liberty -corner $corner $lib
    }
    if {$::design eq "rre_top"} {
      read_liberty -corner $corner $::partition_views/rre_part_$corner.lib
    }
  }
}

# Stages after the clock tree
proc load_tree_stage {odb} {
  read_corner_libraries $::repair_corners
  read_db $::build/$odb
  read_constraints 1
}

proc save_stage {odb} {
  write_db $::build/$odb
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Port bits whose names match the patterns, pattern by pattern, each port in index order.
proc ports_matching {patterns} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set base $name
      set index 0
    }
    lappend bits [list $base $index $name]
  }
  set bits [lsort -dictionary -index 0 [lsort -integer -index 1 $bits]]
  set found {}
  foreach pattern $patterns {
    foreach bit $bits {
      if {[string match $pattern [lindex $bit 0]] && [lindex $bit 2] ni $found} {
        lappend found [lindex $bit 2]
      }
    }
  }
  return $found
}

# Places pins on one edge from a start coordinate at the pin pitch.
proc place_edge_pins {names edge start} {
  set die [[ord::get_db_block] getDieArea]
  set top [microns [$die yMax]]
  set right [microns [$die xMax]]
  set along $start
  foreach name $names {
    switch $edge {
      south {set layer $::pin_layer_vertical; set location [list $along 0]}
      north {set layer $::pin_layer_vertical; set location [list $along $top]}
      west {set layer $::pin_layer_horizontal; set location [list 0 $along]}
      east {set layer $::pin_layer_horizontal; set location [list $right $along]}
    }
    set size [expr {$edge in {south north} ? {0.024 0.2} : {0.2 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set along [expr {$along + $::pin_pitch}]
  }
  return $along
}

proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] ports have no pin: [lrange $missing 0 9]"
  }
}

# Hold endpoints that repair_timing leaves (RSZ-0064, a scan hop on both levels) get a delay cell
# ahead of the pin, where its setup slack can take one. Ahead of repair_timing, a few rounds of it
# take the many port registers that need the same fix, which repair_timing mends one at a time.
proc mend_hold {cell setup_room {rounds 1} {margin 0}} {
  set mended 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Path objects die at the next timing update, so the endpoints are named before any slack is read.
    set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {get_full_name [$path pin]}]
    set pins {}
    foreach pin $endpoints {
      # Output ports are left: the top's are its memory ports, whose nets take no cell (r18).
      if {[get_pins -quiet $pin] eq ""} {
        continue
      }
      # Nets held free of buffers (the top's memory ports, straight into a partition) are left.
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        continue
      }
      set slack [get_property [get_pins $pin] slack_max]
      if {![string is double -strict $slack] || $slack > $setup_room} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      break
    }
    set index 0
    foreach pin [lsort -unique $pins] {
      while {[[ord::get_db_block] findInst hold_mend_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold_mend_$index \
        -net_name hold_mend_net_$index
      incr index
      incr mended
    }
    estimate_parasitics -placement
  }
  puts "hold: $mended delay cells of $cell ahead of endpoints"
}

# The top's memory ports run straight into the partitions, and no cell may sit above a partition, so
# repair leaves their nets alone.
proc keep_unbuffered_ports {} {
  foreach pattern $::unbuffered_ports {
    foreach port [get_ports -quiet $pattern] {
      set_dont_touch [get_nets [get_full_name $port]]
    }
  }
}

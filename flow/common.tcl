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

# FastRoute's layer assignment favours the lower layers, whose resistance on ASAP7 is several times
# that of M5 to M7. A level that gives a share of critical nets and -resistance_aware has those
# nets steered to the layers of least resistance, in every global route of its flow.
proc layer_assignment_args {} {
  set args {}
  if {[info exists ::grt_critical_nets_percentage]} {
    lappend args -critical_nets_percentage $::grt_critical_nets_percentage
  }
  if {[info exists ::grt_resistance_aware] && $::grt_resistance_aware} {
    lappend args -resistance_aware
  }
  return $args
}

proc allow_congestion_args {} {
  if {[info exists ::allow_congestion] && $::allow_congestion} {
    return -allow_congestion
  }
  return {}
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

# Pins whose slew runs over the limit at any loaded corner, as report_check_types lists them.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-[0-9.]+)} $line -> name slack]} {
      if {[get_pins -quiet $name] ne ""} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

# For a round on extracted wires. The driver of each net with a slew over limit_ps moves up one drive
# size in its own family and threshold. A net whose loads lie farther than split_um from its driver
# is wire-limited, which a larger driver does not mend (r17b: a 175 um net read 330 ps behind a
# BUFx16f), so it gets a buffer halfway between the driver and its loads instead. Loads spread over
# more than split_um are first grouped, and each group gets its own buffer: r22's one buffer for 30
# scan-enable loads left a load 64 um from it at 343 ps after the route. New nets have
# no extracted wires, so the procedure works in one pass.
proc mend_slew {limit_ps split_um buffer_cell {rounds 3}} {
  set_max_transition $limit_ps [current_design]
  set nets {}
  foreach pin [slew_violators] {
    lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
  set resized 0
  set split 0
  set index 0
  foreach name [lsort -unique $nets] {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "slew: net $name has no driving cell pin, left"
      continue
    }
    set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
    lassign [pin_location $driver] driver_x driver_y
    set far 0.0
    foreach load $loads {
      lassign [pin_location $load] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    set next [next_drive_size $cell]
    set located {}
    foreach load $loads {
      lappend located [list $load {*}[pin_location $load]]
    }
    set groups {}
    if {$far > $split_um && [llength $loads]} {
      # A net with few loads keeps one buffer, since one for each load leaves the long wires on the
      # driver (r22's ECO nets: 72 ps at a two-load driver against 139 with a buffer at each load,
      # placement estimate).
      set groups [list $located]
      if {[llength $loads] > 4} {
        set groups [group_loads $located $split_um]
      }
    } elseif {$next eq "" && [llength $loads] > 4} {
      # A compact net whose driver has no larger size is halved until each group spans half the
      # loads' extent: r29's routed partition left a BUFx12f with 78 loads within 36 um at 376 ps.
      set groups [group_loads $located [expr {[load_extent $located] / 2.0}]]
    }
    if {[llength $groups]} {
      foreach group $groups {
        lassign [group_centre $group] x y
        set x [expr {($driver_x + $x) / 2.0}]
        set y [expr {($driver_y + $y) / 2.0}]
        set x [clear_of_macros $x $y]
        while {[[ord::get_db_block] findInst slew_mend_$index] ne "NULL"} {
          incr index
        }
        set pins {}
        foreach item $group {
          lappend pins [lindex $item 0]
        }
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
          -buffer_name slew_mend_$index -net_name slew_mend_net_$index
        puts [format "slew: net %s split at (%.1f, %.1f) for %d loads, loads up to %.1f um away" \
          $name $x $y [llength $pins] $far]
      }
      incr split
      continue
    }
    if {$next eq ""} {
      puts "slew: net $name: [get_name $cell] has no larger size, left"
      continue
    }
    replace_cell [get_cells -of_objects $driver] [lindex [get_lib_cells */$next] 0]
    incr resized
  }
  puts "slew: [llength [lsort -unique $nets]] nets over $limit_ps ps, $resized drivers resized, $split nets split"
  # A resized driver is read again, so that a net still over the limit at the largest size is split
  # (r29: the last round resized one driver to BUFx12f, whose net routed to 376 ps).
  if {$resized > 0 && $rounds > 1} {
    mend_slew $limit_ps $split_um $buffer_cell [expr {$rounds - 1}]
  }
}

# Halves a list of {pin x y} across its longer side until each group spans at most span_um
# (width plus height).
proc group_loads {located span_um} {
  set xs {}
  set ys {}
  foreach item $located {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $located] < 2 || $width + $height <= $span_um} {
    return [list $located]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $located]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $span_um] \
    [group_loads [lrange $sorted $half end] $span_um]]
}

# Width plus height of the box round a list of {pin x y}.
proc load_extent {located} {
  set xs {}
  set ys {}
  foreach item $located {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# An x beside the macro that covers (x, y), on its nearer side, so that legalizing stays short.
proc clear_of_macros {x y {depth 0}} {
  if {$depth > 4} {
    return $x
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}]
    set x_max [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
    if {$x > $x_min && $x < $x_max && $y > [ord::dbu_to_microns [$box yMin]] - 1.0 && \
        $y < [ord::dbu_to_microns [$box yMax]] + 1.0} {
      set core [[ord::get_db_block] getCoreArea]
      set west_ok [expr {$x_min > [ord::dbu_to_microns [$core xMin]]}]
      set east_ok [expr {$x_max < [ord::dbu_to_microns [$core xMax]]}]
      if {$west_ok && (!$east_ok || $x - $x_min < $x_max - $x)} {
        return [clear_of_macros $x_min $y [expr {$depth + 1}]]
      }
      return [clear_of_macros $x_max $y [expr {$depth + 1}]]
    }
  }
  return $x
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The next larger cell of the same family and threshold, or nothing. A family's sizes share their
# function and pins in the library (AND2x2, AND2x4, AND2x6).
proc next_drive_size {cell} {
  set pattern {^(.*?)(x[0-9p]+f?)_ASAP7_75t_([A-Z]+)$}
  if {![regexp $pattern [get_name $cell] -> family size vt]} {
    return ""
  }
  set area [get_property $cell area]
  # A size that the flow does not use is left out, unless the cell already is one (the scan flops).
  set barred {}
  foreach barred_pattern $::dont_use_cells {
    if {![string match $barred_pattern [get_name $cell]]} {
      lappend barred $barred_pattern
    }
  }
  set best ""
  set best_area 0
  foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    if {![regexp $pattern [get_name $other] -> other_family other_size other_vt] || $other_family ne $family} {
      continue
    }
    if {[lsearch -exact [lmap barred_pattern $barred {string match $barred_pattern [get_name $other]}] 1] >= 0} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < $best_area)} {
      set best [get_name $other]
      set best_area $other_area
    }
  }
  return $best
}

# r11's abstract blocks the partition's layers from the core's edge inward, but later layouts reach
# into the core margin (r15), so the top keeps its wires out of the margin along each partition's
# west and east edges, on M1 to M6. A blockage that is already in the database is not added again.
proc block_partition_edges {} {
  if {![info exists ::partition_master]} {
    return
  }
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set existing [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set strip [ord::microns_to_dbu $::partition_edge_strip]
  set added 0
  foreach inst [instances_of $::partition_master] {
    set box [$inst getBBox]
    foreach index {1 2 3 4 5 6} {
      set layer [$tech findLayer M$index]
      foreach {x_min x_max} [list [$box xMin] [expr {[$box xMin] + $strip}] [expr {[$box xMax] - $strip}] [$box xMax]] {
        if {![dict exists $existing [list M$index $x_min [$box yMin] $x_max [$box yMax]]]} {
          odb::dbObstruction_create $block $layer $x_min [$box yMin] $x_max [$box yMax]
          incr added
        }
      }
    }
  }
  puts "partition edges: $added blockages added"
}

# Output ports that share one net are joined inside the hardened partition, and so short the nets
# that the top gives them (r21's top LVS: lrsp_hdr[26:29] and mem_req_data[319] on one TIELO). Once
# remove_buffers has run, each tied output port but one on a net gets its own tie cell of the same
# kind. A net that reaches several output ports from anything but a tie cell is an error.
proc split_port_ties {} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    set outputs {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getName]
      }
    }
    if {[llength $outputs] < 2} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "net [$net getName] reaches [llength $outputs] output ports and no tie cell drives it"
    }
    set master [[$driver getInst] getMaster]
    set output_pin [[$driver getMTerm] getName]
    # The port that names the net stays on it, since the netlist writes the net under that name.
    set kept [lindex [lsort -dictionary $outputs] 0]
    if {[$net getName] in $outputs} {
      set kept [$net getName]
    }
    foreach name [lsort -dictionary $outputs] {
      if {$name eq $kept} {
        continue
      }
      set bterm [$block findBTerm $name]
      set base [regsub -all {[^A-Za-z0-9_]} $name _]
      set tie_net [odb::dbNet_create $block ${base}_tie]
      set tie [odb::dbInst_create $block $master ${base}_tie_cell]
      $bterm disconnect
      $bterm connect $tie_net
      [$tie findITerm $output_pin] connect $tie_net
      incr added
    }
  }
  puts "port ties: $added tie cells added"
  return $added
}

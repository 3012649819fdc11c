proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flat_check [setting FLAT_CHECK timing]
set timing_corner [setting FLAT_CORNER]
if {$flat_check ni {timing clocks}} {
  puts "flat timing $timing_corner: FAIL (FLAT_CHECK must be timing or clocks, not '$flat_check')"
  exit 1
}
set check_label [dict get {timing "flat timing" clocks "clock hierarchy"} $flat_check]
set dry_run [setting FLAT_DRY_RUN]
set start_time [clock seconds]

proc fail {message} {
  puts "FAIL $message"
  set note [expr {$::dry_run eq "" ? "" : ", dry run"}]
  puts "$::check_label $::timing_corner: FAIL ($message$note)"
  exit 1
}

# Runs a load step and fails with the tool's own message.
proc step {description script} {
  if {[catch {uplevel #0 $script} message]} {
    fail "$description: [lindex [split $message \n] 0]"
  }
}

# INPUTS
set top_module [setting FLAT_TOP rre_top]
set partitions [setting FLAT_PARTITIONS "u_part0 u_part1 u_part2 u_part3"]
set top_netlist [setting FLAT_TOP_NETLIST build/rre_top/final.v]
set part_netlist [setting FLAT_PART_NETLIST build/rre_part/final.v]
set top_spef [setting FLAT_TOP_SPEF build/rre_top/final.spef]
set part_spef [setting FLAT_PART_SPEF build/rre_part/final.spef]
set sdc_file [setting FLAT_SDC flow/sdc/rre_top.sdc]
set report_dir [setting FLAT_REPORT_DIR]

# Ideal clocks serve only a dry run on a database without clock trees.
set ideal_clocks [expr {[setting FLAT_CLOCKS propagated] eq "ideal"}]
if {$ideal_clocks && ($dry_run eq "" || $flat_check ne "timing")} {
  fail "FLAT_CLOCKS=ideal needs a dry run of the timing check"
}
if {$timing_corner ni {slow fast}} {
  fail "FLAT_CORNER must be slow or fast, not '$timing_corner'"
}
step "flow/platform.tcl" {source flow/platform.tcl}
set libraries [concat [dict get $corner_libs $timing_corner] $sram_libs]

# A dry run may leave out both SPEF files and time with ideal wires; a real run needs both.
set parasitics [list $top_spef $part_spef]
if {$dry_run ne "" && [setting FLAT_TOP_SPEF] eq "none" && [setting FLAT_PART_SPEF] eq "none"} {
  set parasitics {}
}
set missing {}
foreach path [concat $libraries [list $part_netlist $top_netlist $sdc_file] $parasitics] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  fail "missing input [join $missing {, }]"
}

puts "$check_label at the $timing_corner corner"
puts "netlists: $top_netlist, $part_netlist as [join $partitions {, }]"
if {[llength $parasitics]} {
  puts "parasitics: $top_spef, $part_spef"
} else {
  puts "parasitics: none, ideal wires"
}
if {$dry_run ne ""} {
  puts "DRY RUN: $dry_run"
}
if {$ideal_clocks} {
  puts "clocks: ideal"
}

# LIBRARIES AND NETLISTS
# ASAP7's Liberty has a timing group on an output port, which the platform silences as well.
suppress_msg 1212
foreach library $libraries {
  step "read_liberty $library" [list read_liberty $library]
}
step "read_verilog $part_netlist" [list read_verilog $part_netlist]
step "read_verilog $top_netlist" [list read_verilog $top_netlist]
step "link_design $top_module" [list link_design $top_module]

set unlinked {}
set leaf_count 0
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf]} {
    incr leaf_count
    if {[$instance liberty_cell] eq "NULL"} {
      lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell: [join [lrange $unlinked 0 4] {, }]"
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || [$instance is_leaf]} {
    fail "$partition is not a linked partition netlist in $top_module"
  }
}
puts "linked $top_module with $leaf_count leaf instances"

# PARASITICS
if {[llength $parasitics]} {
  step "read_spef $top_spef" [list read_spef $top_spef]
  foreach partition $partitions {
    step "read_spef -path $partition $part_spef" [list read_spef -path $partition $part_spef]
  }
}

# A driver with no load has no net in the SPEF, and a tie cell's net carries no timing, so only the
# other drivers count. Their loads are listed below them with a deeper indent.
proc drives_load {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

if {[llength $parasitics]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      fail "report_parasitic_annotation names $name, which is no pin or port"
    }
    if {[drives_load $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers of loaded nets are not or only partly annotated: [join [lrange $unannotated 0 4] {, }]"
  }
}

# CONSTRAINTS
set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {!$ideal_clocks}]
step "source $sdc_file" [list source $sdc_file]
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}
if {[get_clocks -quiet clk] eq ""} {
  fail "$sdc_file defines no clock clk"
}

# Sign-off's OCV, set again after the SDC so that a flat run never times with less. The top's SDC
# leaves out the 64x28 SRAMs, which sit inside the partitions.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
puts "derates: cells and nets 0.95 early and 1.05 late, SRAMs ([join $sram_masters {, }]) 0.90 and 1.10"

# The resets have a set_max_delay and no input delay, so that check is left out.
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]

# In functional mode the SDC holds scan_en low and cuts setup from the scan inputs, so an SDC that
# cuts both leaves the first flop of each chain with no timed path into its SI pin. Such an endpoint
# is let through when its pin is SI and every startpoint of its fan-in is a scan_in port; every
# other unconstrained endpoint fails the check.
proc is_chain_head {pin} {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![string match {scan_in*} [get_full_name $start]] || [get_ports -quiet [get_full_name $start]] eq ""} {
      return 0
    }
  }
  return 1
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [string trim [sta::redirect_string_end]]
if {$unconstrained_report ne ""} {
  set lines [split $unconstrained_report \n]
  if {![regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} [lindex $lines 0]]} {
    fail "check_setup gave an unparsed line: [lindex $lines 0]"
  }
  set heads 0
  set others {}
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [is_chain_head $pin]} {
      incr heads
    } else {
      lappend others $line
    }
  }
  puts "unconstrained chain heads, fed only by false-pathed scan inputs: $heads"
  if {[llength $others]} {
    set setup_report [string trim [join [concat [list $setup_report] \
      [list "Warning: There are [llength $others] unconstrained endpoints."] $others] \n]]
  }
}
if {$setup_report ne ""} {
  puts [join [lrange [split $setup_report \n] 0 40] \n]
  fail "check_setup is not clean: [lindex [split $setup_report \n] 0]"
}

if {$flat_check eq "clocks"} {
  source [file join [file dirname [info script]] clock_hierarchy.tcl]
  exit 0
}

# PATH GROUPS
# A path counts as inside a partition when it starts and ends there, and as crossing when only one
# end is in a partition. The groups must not overlap, since OpenSTA then picks one of them freely.
set top_cells [get_cells -filter "is_hierarchical == 0" *]
set partition_cells [get_cells [lmap partition $partitions {string cat $partition /*}]]
foreach partition $partitions {
  group_path -name $partition -from [get_cells $partition/*] -to [get_cells $partition/*]
}
group_path -name into_partitions -from [concat $top_cells [all_inputs]] -to $partition_cells
group_path -name out_of_partitions -from $partition_cells -to [concat $top_cells [all_outputs]]

proc level_of {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {$first in $::partitions ? $first : "top"}]
}

proc category {path_end} {
  set start [level_of [[[$path_end path] start_path] pin]]
  set end [level_of [$path_end pin]]
  if {$start eq $end} {
    return $start
  }
  return crossing
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# SLACK BY GROUP
set categories [concat top crossing $partitions]
set failures {}
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    fail "no $check path is timed"
  }
  dict set figures $check wns [ps $worst]
  dict set figures $check tns [ps [sta::total_negative_slack_cmd $side]]

  foreach name $categories {
    dict set figures $check $name [dict create wns "" tns 0.0 count 0 path ""]
  }
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set name [category $path_end]
    set slack [ps [$path_end slack]]
    set wns [dict get $figures $check $name wns]
    if {$wns eq "" || $slack < $wns} {
      set start [get_full_name [[[$path_end path] start_path] pin]]
      dict set figures $check $name wns $slack
      dict set figures $check $name path "$start to [get_full_name [$path_end pin]]"
    }
  }
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set slack [ps [$path_end slack]]
    if {$slack < 0} {
      set name [category $path_end]
      dict set figures $check $name tns [expr {[dict get $figures $check $name tns] + $slack}]
      dict set figures $check $name count [expr {[dict get $figures $check $name count] + 1}]
    }
  }

  if {[dict get $figures $check wns] < 0} {
    lappend failures "$check WNS [dict get $figures $check wns] ps, TNS [dict get $figures $check tns] ps"
  }
  foreach name $categories {
    if {[dict get $figures $check $name wns] eq ""} {
      lappend failures "no $check path timed in group $name"
    }
  }
}

# SUMMARY
set summary [list [format "%-6s %-10s %10s %12s %10s  %s" check group "WNS (ps)" "TNS (ps)" violating "worst path"]]
foreach check {setup hold} {
  lappend summary [format "%-6s %-10s %10s %12s %10s" $check all [dict get $figures $check wns] \
    [dict get $figures $check tns] ""]
  foreach name $categories {
    dict with figures $check $name {
      lappend summary [format "%-6s %-10s %10s %12.1f %10d  %s" $check $name $wns $tns $count $path]
    }
  }
}
puts [join $summary \n]

if {$report_dir ne ""} {
  file mkdir $report_dir
  set report_file [file join $report_dir flat_timing_$timing_corner.txt]
  sta::redirect_file_begin $report_file
  puts "flat timing at the $timing_corner corner[expr {$dry_run eq "" ? "" : ", DRY RUN: $dry_run"}]"
  puts [join $summary \n]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  puts "paths: $report_file"
}

foreach failure $failures {
  puts "FAIL $failure"
}
set note [format ", %d s" [expr {[clock seconds] - $start_time}]]
append note [expr {$dry_run eq "" ? "" : ", dry run"}]
if {[llength $failures]} {
  puts "flat timing $timing_corner: FAIL ([join $failures {; }]$note)"
  exit 1
}
puts "flat timing $timing_corner: PASS (setup WNS [dict get $figures setup wns] ps, hold WNS [dict get $figures hold wns] ps$note)"

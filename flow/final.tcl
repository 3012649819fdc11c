source flow/common.tcl
load_tree_stage fill.odb
global_connect
set reports $build/reports
file mkdir $reports

# NET NAMES
# A net named as an instance (the top's tree buffers, built by add_clock_buffer up to 310847c) makes
# OpenSTA's SPEF reader take the net's nodes for pins of the instance (Warning 1652), and leaves the
# net only partly annotated: r20's flat timing found 732 such drivers. Such nets get a suffix.
set instance_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    set new ${name}_net
    while {[[ord::get_db_block] findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# HAND-OFF FILES
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v
write_sdc -no_timestamp $build/final.sdc

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build/final.spef
}

# TIMING
utl::teeFileBegin $reports/final_timing.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $repair_corners {
  puts "mean clock arrival at $corner: [format %.1f [mean_clock_arrival clk $corner]]"
  report_clock_latency -clocks clk -scenes $corner -digits 1
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
utl::teeFileEnd
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/final_setup.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1 \
  >> $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/final_hold.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1 \
  >> $reports/final_hold.txt

# AREA, CELLS AND SUPPLIES
utl::teeFileBegin $reports/final_area.txt
report_design_area
report_cell_usage
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "SLVT cells: $slvt of $cells ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
puts "antenna violations: [check_antennas]"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_power_grid $net failed: $message"
  }
}
utl::teeFileEnd

# SHIFT MODE
# The SDC is read again in shift mode for hold, as sign-off times it at the chain heads and scan
# ports. Setup is left out, since the functional mode's cuts from the scan ports stay loaded.
set ::SIGNOFF_MODE shift
source $::env(SDC_FILE)
utl::teeFileBegin $reports/final_shift.txt
puts "hold in shift mode"
report_worst_slack -min -digits 1
report_tns -min -digits 1
utl::teeFileEnd
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
  >> $reports/final_shift.txt

source flow/common.tcl

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_libraries $corner
# VIEW_SOURCE=grt writes early views from the globally routed partition, with estimated wires,
# so that the top's tree can start while the partition routes. Its LEF has the routed LEF's size and
# pins, but obstructions that end at the core margin, where the routed partition's reach its edge:
# the top is placed and given its tree on it, and routed on the routed LEF (flow/abstract_swap.tcl).
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
read_db $build/$source.odb

# write_timing_model counts the clock port's driving cell into every arc, so the SDC is read with
# set_driving_cell turned off.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
read_constraints 1
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell

if {$source eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rre_part_$corner -cell_name rre_part $partition_views/rre_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $partition_views/rre_part.lef
}

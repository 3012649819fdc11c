source flow/common.tcl

# The top's design moves into a database read with the partition's LEF in the views folder. A
# database keeps the abstract that it was floorplanned with, and reading another LEF of the same
# macro into it stops (ODB-0229), so the design goes through DEF: written from the old database in a
# scratch database of this session, read back here on the LEFs of the new one. DEF carries the
# placement, the nets and their wires, the supply grid, rows, tracks, pins, regions and blockages.
set from $build/$::env(SWAP_FROM)
set to $::env(SWAP_TO)
set def_file $build/[file rootname $to].def

set old [odb::dbDatabase_create]
odb::read_db $old $from
set old_block [[$old getChip] getBlock]
set old_counts [list [llength [$old_block getInsts]] [llength [$old_block getNets]] \
  [llength [$old_block getBTerms]]]
# DEF has no LOCKED placement (it comes back FIRM) and no don't-touch marks: they are kept aside.
set status [dict create]
set untouchable_insts {}
foreach inst [$old_block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isDoNotTouch]} {
    lappend untouchable_insts [$inst getName]
  }
}
set untouchable_nets [lmap net [$old_block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
# Nor does it carry the global connection rules, without which the stages' global_connect ties no
# cell to a supply (r34's first pass: 1,658,682 supply pins on no net in the grid check).
set connections [lmap rule [$old_block getGlobalConnects] {
  set region [$rule getRegion]
  list [[$rule getNet] getName] [expr {$region eq "NULL" ? "" : [$region getName]}] \
    [$rule getInstPattern] [$rule getPinPattern]
}]
odb::write_def $old_block $def_file
odb::dbDatabase_destroy $old

read_lef $tech_lef
foreach lef [concat $std_lefs $sram_lefs [list $partition_views/rre_part.lef]] {
  read_lef $lef
}
read_def $def_file
file delete $def_file

set block [ord::get_db_block]
set restored 0
foreach inst [$block getInsts] {
  set old_status [dict get $status [$inst getName]]
  if {[$inst getPlacementStatus] ne $old_status} {
    $inst setPlacementStatus $old_status
    incr restored
  }
}
foreach name $untouchable_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $untouchable_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "placement status restored on $restored cells; don't-touch on [llength $untouchable_insts] cells\
  and [llength $untouchable_nets] nets"
foreach connection $connections {
  lassign $connection net region inst_pattern pin_pattern
  odb::dbGlobalConnect_create [$block findNet $net] [expr {$region eq "" ? "NULL" : [$block findRegion $region]}] \
    $inst_pattern $pin_pattern
}
puts "global connection rules: [llength [$block getGlobalConnects]]"
global_connect
set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
puts "moved $from onto $partition_views/rre_part.lef"
puts "cells, nets, ports before: $old_counts"
puts "cells, nets, ports after:  $counts"
set master [[ord::get_db] findMaster $partition_master]
puts "$partition_master obstructions now: [llength [$master getObstructions]]"
save_stage $to

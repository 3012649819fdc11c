# Turns the partition's global placement into a database that CI must refuse.
read_db build/rre_part/gplace.odb
set block [ord::get_db_block]

# An SRAM turned by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# A flop cut off from VDD
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db build/rre_part/ci_broken.odb

source flow/common.tcl
read_libraries
read_db $build/vt.odb

# PIN CHANNELS
# The filler placer leaves the hard blockages of the pin channels (global_place.tcl) empty, and those
# row pieces then break the n-wells, so that 13 of them beside the descriptor SRAMs reached no tap in
# r30's LVS. The channels served placement only, so they go before the rows are filled.
if {[info exists sram_pin_channel_masters]} {
  set removed 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "fill: $removed hard placement blockages removed"
}

# FILLER CELLS
# Plain fillers only: decap cells placed after routing can come too close to the wires.
filler_placement $fill_cells
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations after fill"
}

save_stage fill.odb

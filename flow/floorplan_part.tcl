source flow/common.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $std_lefs $sram_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# OUTLINE
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# A 2 x 2 block in the middle of the core. The west pair is mirrored, so that all four banks have
# their pins on the central channel.
set banks [instances_of fakeram7_64x256]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set center_x [expr {$die_width / 2.0}]
set block_bottom [expr {$core_margin + ($core_height - 2 * $bank_height - $bank_row_gap) / 2.0}]
set upper_y [expr {$block_bottom + $bank_height + $bank_row_gap}]
set west_x [expr {$center_x - $bank_channel / 2.0 - $bank_width}]
set east_x [expr {$center_x + $bank_channel / 2.0}]
foreach inst $banks x [list $west_x $west_x $east_x $east_x] y [list $upper_y $block_bottom $upper_y $block_bottom] \
    orientation {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# HEADER SRAM
# Under the east pair, its pins toward the channel mouth where the line output reads it.
set header [lindex [instances_of fakeram7_64x28] 0]
set header_height [microns [[$header getMaster] getHeight]]
place_macro -macro_name [$header getName] \
  -location [list $east_x [expr {$block_bottom - 2 * $macro_halo - $header_height}]] -orientation R0

# SOUTH PINS
# The line request bus comes first from the west, the line packet bus sits at the east end toward
# the top's merge, and the clock is at the middle.
suppress_message PPL 70
place_edge_pins [ports_matching lreq_*] south 2.0
place_edge_pins [ports_matching {rst_n scan_* test_mode cfg_* stat_*}] south 51.5
place_edge_pins clk south $center_x
place_edge_pins [ports_matching lrsp_*] south 70.4

# NORTH PINS
place_edge_pins [ports_matching {mem_req_* mem_ready mem_rsp_*}] north 2.0

check_all_pins_placed
save_stage floorplan.odb

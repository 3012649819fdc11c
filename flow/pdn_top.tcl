source flow/common.tcl
load_stage tap.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The band has the partition's grid up to M6. M7 straps cross the band and the partitions' M6 pins,
# and the M8 and M9 mesh over the whole die is fed at the chip's bumps on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry power only, and the kit gives them the same resistance a square as M6 and M7
# (r25f read 6.4% of drop on 1.6 um straps). M8 is as full as its rules allow: 2 um straps, the
# widest M8.W.5 permits, 1 um apart (M8.S.8), VDD and VSS alternating every 3 um.
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch [expr {2 * ($m8_strap_width + $m8_strap_spacing)}] -offset 1.0

# M9 runs through the bump columns at x = 25 + 50 i um, VDD on even columns: under each 16 um pad a
# group of straps as wide as M9.W.5 allows, so that the pad feeds all of them. One call lays each
# net's groups: pdngen kept only every other strap where each strap of a group had a call of its
# own. The offset places the first strap's centre line, counted from the core's edge;
# scripts/bump_sources.py puts the sign-off's feed points on the same straps.
set m9_group_step [expr {$m9_strap_width + $m9_strap_spacing}]
foreach {net column} {VDD 0 VSS 1} {
  set first [expr {$bump_pitch / 2.0 + $column * $bump_pitch - ($m9_group_straps - 1) / 2.0 * $m9_group_step}]
  add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {$first - $core_margin}] \
    -nets [lrepeat $m9_group_straps $net]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts above M6 break the via spacing rules, so their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Three times the cut pitch of 0.114 um that passed the via rules: 36 cuts in each 2 x 2 um crossing,
# against 289, keep the GDS small, and each crossing carries well under a milliampere.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.342 0.342}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# PARTITION GRID
# The partitions' supply pins are their M6 straps, which the M7 straps join.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
save_stage pdn.odb

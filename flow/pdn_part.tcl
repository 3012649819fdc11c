source flow/common.tcl
load_stage tap.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps run over the SRAMs too, since their supply pins are M4 rails. The M6 straps are the
# partition's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch \
  -offset $header_m6_offset -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $bank_sram_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The header SRAM draws 3.6 mW on 14.6 by 6 um, and the core grid crossed it with three M5 straps,
# whose vias to M6 carried all of it (8 mV at the macro, r15a). Its own grid gives it M5 straps at a
# finer pitch, over its pins only. The core grid stops at the edge of the header's halo on M5, and
# with M6 straps of the header's own it stopped there on M6 too, which cut the header off (r17). So
# the core grid runs one more pair of M6 straps across the middle of the header.
define_pdn_grid -name header -voltage_domains CORE -macro -cells $header_sram_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid header -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $header_m5_pitch \
  -offset 0.3
add_pdn_connect -grid header -layers {M4 M5}
add_pdn_connect -grid header -layers {M5 M6}

pdngen

# Every shape and every macro's supply pin must reach the pins (PSM-0069 otherwise): this failed on
# r17's grid.
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn.odb

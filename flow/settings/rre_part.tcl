# SYNTHESIS
set design rre_part
set synth_blackboxes {rre_clock_gate}
set clock_period_ps 909
set clock_gate_min_flops 4

# FLOORPLAN
set die_width 114.21
set die_height 201.42
set core_margin 1.08
set min_row_width 5.0
set macro_halo 2.0
# The router's last 224 violations sat in the channel's middle, between the bank columns (r11).
set bank_channel 28.0
set bank_row_gap 4.0
set target_utilization 53.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.144

# POWER
set power_pin_layer M6
set m5_strap_pitch 4.32
# The static drop peaked at the header SRAM at 1.15% with 0.12 um straps (r15a).
set m5_strap_width 0.216
set m6_strap_pitch 8.64
# With the first M6 strap 0.8 um above the core's edge, the last sat 8 um below the top edge, whose
# rows had the worst drop outside the header (5.8 mV, r15a). This offset leaves about 4.5 um at
# either edge.
set m6_strap_offset 4.28
set bank_sram_masters {fakeram7_64x256}
set header_sram_master fakeram7_64x28
set header_m5_pitch 1.08
set header_m6_offset 43.08                 ;# um, the M6 pair across the header (y 44.4 to 45.1)

# PLACEMENT
set place_density 0.60
set routability_driven 1
set unbuffered_ports {}
set max_displacement {27 27}
set tns_end_percent 100

# CLOCK TREE
set repair_corners {slow fast}
set clock_port clk
set clock_group_size 20                     ;# registers behind one group driver
set clock_group_span 20.0                   ;# um, half the perimeter of a group
# SLVT clock cells took about 40 ps off the insertion delay (run r11).
set clock_gate_sizes {8 ICGx2_ASAP7_75t_SL 14 ICGx3_ASAP7_75t_SL 20 ICGx4_ASAP7_75t_SL}
set clock_group_buffers {8 BUFx2_ASAP7_75t_SL 14 BUFx3_ASAP7_75t_SL 20 BUFx4_ASAP7_75t_SL}
set clock_stand_in DFFHQNx1_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_cluster_size 12
set clock_cluster_diameter 30               ;# um
set sram_clock_pin clk
set sram_clock_on_leaf 0
set setup_margin 5.0                       ;# ps
set hold_margin 5.0                        ;# ps, flat timing at the top reads a few ps worse
# At global route the margins cover the step to extracted parasitics. In r15a the worst clock-gate
# enable went from +5.3 ps at global route to -50.6 ps after extraction (a long wire's delay grew
# by most of it), and hold from 0 to -3.8 ps.
set grt_setup_margin 40.0                  ;# ps
set grt_hold_margin 12.0                   ;# ps
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set hold_buffer_percent 40
set hold_mend_room 60.0                     ;# ps of setup slack a mended hold endpoint needs
set hold_mend_rounds 0

# USEFUL SKEW
set gate_skew_buffer BUFx2_ASAP7_75t_L
set gate_skew_step_ps 15.0                  ;# one buffer ahead of a gate at SS
set gate_skew_max_ps 80.0
# Taking every gate under 60 ps of enable slack (r15b) cut the extracted TNS from 5.6 to 2.0 ns but
# left WNS at -49.5 ps and took hold to -25.3 ps, so the step takes only failing gates.
set gate_skew_margin_ps 5.0

# ROUTING
# Extracted slews ran up to 36% over the estimate at global route (r11), so repair keeps a margin.
# With 25, sign-off read 44 pins over 320 ps at SS after r17's second route (r15a: none).
set slew_margin 35
set min_routing_layer M2
set max_routing_layer M6
set max_supply_layer M6
set min_clock_layer M4
# The bank read data runs north and south through the bank block, where M1 to M4 stop at the
# macros. M5 gets its full capacity. M3 keeps a small reserve, since with none (r11) the router's
# last violations were M3 and V3 spacing in the channel.
set global_route_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.0 M6 0.25}
set congestion_iterations 30
set detail_route_iterations 64
# One round of repair on the extracted wires after the route, which is then routed again (eco.tcl).
set eco_round 1
# Sign-off read hold at -1.8 ps on input-port paths where the round had left +5.0 ps (r17).
set eco_hold_margin 12.0                   ;# ps
# Slew in the round: a limit 30 ps under the library's 320, and a buffer halfway along a net whose
# loads lie farther than the split length from its driver (r17b: 175 and 122 um nets over 320 ps).
set eco_slew_limit 290.0                   ;# ps
set eco_slew_split 60.0                    ;# um
set eco_slew_buffer BUFx12f_ASAP7_75t_R
# Threshold swap on the routed wires after the round (vt_swap.tcl): r19's second route left -0.8 ps.
set vt_setup_margin 8.0                    ;# ps
set vt_slew_limit 310.0                    ;# ps, 10 under the library's limit

# FILL
# The filler placer wants a filler of each threshold flavour, whose implants differ (DPL-0050).
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# EXTRACTION
set rcx_rules $platform_dir/rcx_patterns.rules

# REPORTS
set report_modules {rre_part_lout rre_part_rsp rre_part_gather rre_part_banks}

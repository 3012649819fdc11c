# ASAP7 VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# LVT comes first because synthesis takes flops, clock gates and ties from the first flavour.
set vt_flavours {L R SL}

set std_lefs {}
set corner_libs [dict create slow {} typical {} fast {}]
foreach vt $vt_flavours {
  lappend std_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach {corner suffix} {slow SS typical TT fast FF} {
    dict lappend corner_libs $corner \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
  }
}
set slow_libs [dict get $corner_libs slow]
set seq_slow_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# MEMORIES
set sram_masters {fakeram7_64x256 fakeram7_64x28 fakeram_256x64}
set sram_lefs [lmap name $sram_masters {string cat $platform_dir/lef/$name.lef}]
set sram_libs [lmap name $sram_masters {string cat $lib_dir/$name.lib}]

# CELLS
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set clock_gate_cell ICGx1_ASAP7_75t_R

# DFFHQx4 has no scan twin, so it is barred and every flop maps to DFFHQN for the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The swap keeps the drive strength: DFFHQNx1 becomes SDFHx1 and so on.
set scan_twins {DFFHQN SDFH DFFLQN SDFL}

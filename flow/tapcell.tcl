source flow/common.tcl
load_stage scan.odb

# TAPS
# Rows under each macro and its halo are cut first, so the halo stays free of cells. Slivers left
# beside a macro, such as the top's side margins, go too, since nothing legalizes into them.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

save_stage tap.odb

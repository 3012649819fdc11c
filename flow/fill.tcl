source flow/common.tcl
read_libraries
read_db $build/vt.odb

# FILLER CELLS
# Plain fillers only: decap cells placed after routing can come too close to the wires.
filler_placement $fill_cells
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations after fill"
}

save_stage fill.odb

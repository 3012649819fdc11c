# Patch of run r34 only, outside the Makefile and CI: r34's routed database (eco.odb) was moved onto
# the routed partition's abstract by flow/abstract_swap.tcl before that script carried the global
# connection rules, so the later stages' global_connect tied no cell to a supply. This sets the
# rules of flow/pdn_top.tcl again and ties the cells, with no other change; the threshold swap, fill,
# final stage and GDS then run again from its output, with the flow of the commit that adds this file:
#   LEVEL=rre_top BUILD_DIR=... PARTITION_DIR=... PATCH_FROM=eco_unconnected.odb PATCH_TO=eco.odb \
#     openroad -no_init -no_splash -exit flow/patches/r34_supply_rules.tcl
source flow/common.tcl
read_db $build/$::env(PATCH_FROM)
set block [ord::get_db_block]
if {[llength [$block getGlobalConnects]] != 0} {
  error "the database already has global connection rules"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set free 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr free
    }
  }
}
puts "supply pins on no net after the patch: $free"
save_stage $::env(PATCH_TO)

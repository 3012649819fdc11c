source flow/common.tcl
load_stage floorplan.odb

# SCAN FLOPS
# scan_replace crashes on ASAP7, so each flop is rebuilt on its scan twin here. SE goes to scan_en
# and SI to the flop's own D net, so that the flop captures D in either mode until the chains are
# stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name ""
  foreach {plain scan} $scan_twins {
    if {[regexp "^${plain}(x\[0-9\]+_ASAP7_75t_\[A-Z\]+)\$" $master_name -> suffix]} {
      set twin_name $scan$suffix
    }
  }
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

save_stage scan.odb

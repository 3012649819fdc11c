yosys -import

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)

proc selected {args} {
  set names [split [tee -q -s result.string select -list {*}$args] "\n"]
  return [lmap name $names {if {$name eq ""} continue; lindex [split $name /] end}]
}

# LIBERTY
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --threads 4 --top $design]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I$dir
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design
flatten

# Instance paths by module, for the reports once the hierarchy is gone.
set handle [open $out/synth_scopes.txt w]
foreach scope [selected t:\$scopeinfo] {
  set module [lindex [split [rtlil::get_attr -string $design $scope module] \$] 0]
  puts $handle "$module $scope"
}
close $handle
delete t:\$scopeinfo

# COARSE
# synth's coarse script, step by step where a level keeps memory words apart: merged read ports make
# wide words, whose flops leave synthesis named by the first word and a running bit
# (u_dep_sb.lines[0]_reg[319]), which the sign-off's rtl check could not pair with the RTL's
# registers (r25e). Kept apart, each flop is named by its word and bit (u_dep_sb.lines[31]_reg[9]).
if {[info exists synth_memory_nowiden] && $synth_memory_nowiden} {
  synth -top $design -flatten -run :coarse -noabc
  foreach step {proc check flatten opt_expr opt_clean check {opt -nodffe -nosdff} fsm opt wreduce
                peepopt opt_clean alumacc share opt {memory -nomap -nowiden} opt_clean} {
    yosys {*}$step
  }
} else {
  synth -top $design -flatten -run :fine -noabc
}
opt -purge
tee -q -o $out/synth_arrays.txt stat t:\$mem_v2

# FINE
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*FF*
yosys cd $design
foreach name [selected t:\$_*FF*] {
  if {[regexp {^(.*)\[([0-9]+)\]_reg$} $name -> base index]} {
    yosys rename $name ${base}_reg\[$index\]
  }
}
yosys cd ..

# CLOCK GATES
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
techmap -map flow/clock_gate_map.v
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Inferred gates come tied low in SE. Move them to test_mode, so that a shift passes gated registers too.
yosys cd $design
foreach gate [selected t:$clock_gate_cell n:\$auto\$clockgate* %i] {
  yosys connect -port $gate SE test_mode
}
yosys cd ..

# FLOPS
dfflibmap -liberty $seq_slow_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle [join {
  "&get -n" "&st" "&dch" "&nf" "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf"
  "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf" "&put"
  "buffer -c" "topo" "stime -c" "upsize -c" "dnsize -c"} "\n"]
close $handle
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]\nset_load 3.898"
close $handle
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

# REPORTS
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $seq_slow_lib {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

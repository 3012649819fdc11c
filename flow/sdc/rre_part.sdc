source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} else {
  set timing_mode func
}

# CLOCK
# Scan shift runs at 100 MHz.
set clk_period [expr {$timing_mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
set test_value [expr {$timing_mode eq "shift" ? 1 : 0}]
# Functional mode holds the scan enable low and shift mode holds it high.
set_case_analysis $test_value [get_ports scan_en]
# Test mode is high only in shift, where it opens the clock gates.
set_case_analysis $test_value [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical Liberty view, so they carry 10% instead of 5%.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The top's ends of the line buses, configuration, status and reset are registers in the band, a
# long wire away from the south edge, so the top takes 60% of the cycle. The memory port takes 50%
# because the top adds its pin buffer, wire and clock offset to its own 410 ps.
set outside [at_mean_arrival clk]
set top_delay [expr {ceil(0.60 * $clk_period)}]
set memory_delay [expr {ceil(0.50 * $clk_period)}]

# Line request and line packet buses
set line_inputs [get_ports -filter "direction == input" {lreq_* lrsp_*}]
set line_outputs [get_ports -filter "direction == output" {lreq_* lrsp_*}]
set_input_delay {*}$outside -max $top_delay $line_inputs
set_input_delay {*}$outside -min 0 $line_inputs
set_output_delay {*}$outside -max $top_delay $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs

# Configuration, status and reset
set control_inputs [get_ports -filter "direction == input" {cfg_* stat_* rst_n}]
set control_outputs [get_ports -filter "direction == output" {cfg_* stat_* rst_n}]
set_input_delay {*}$outside -max $top_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $top_delay $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Memory port
set memory_inputs [get_ports -filter "direction == input" mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max $memory_delay $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max $memory_delay $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $top_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $top_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

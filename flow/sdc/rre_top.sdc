source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} else {
  set timing_mode func
}

# CLOCKS
# Scan shift runs both clocks at 100 MHz.
set clk_period [expr {$timing_mode eq "shift" ? 10000 : 909}]
set apb_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set test_value [expr {$timing_mode eq "shift" ? 1 : 0}]
# Functional mode holds the scan enable low and shift mode holds it high.
set_case_analysis $test_value [get_ports scan_en]
# Test mode is high only in shift, where it bypasses the reset synchronizers and opens the clock gates.
set_case_analysis $test_value [get_ports test_mode]

# TIED PARTITION OUTPUTS
# The partitions tie the reserved line header bits and memory request bit 319 low, and their timing
# model has no arc from a tie cell. Hold those pins at 0, or the registers behind them are unconstrained.
set tied_pins {}
foreach bit {26 27 28 29 30} {
  lappend tied_pins "u_part*/lrsp_hdr\[$bit\]"
}
lappend tied_pins "u_part*/mem_req_data\[319\]"
set_case_analysis 0 [get_pins $tied_pins]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical Liberty view, so they carry 10% instead of 5%.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK PORT BUDGETS
set clk_outside [at_mean_arrival clk]
set fabric_delay [expr {ceil(0.40 * $clk_period)}]
set memory_delay [expr {ceil(0.45 * $clk_period)}]

# Fabric link
set fabric_inputs [get_ports -filter "direction == input" {rx_* tx_*}]
set fabric_outputs [get_ports -filter "direction == output" {rx_* tx_*}]
set_input_delay {*}$clk_outside -max $fabric_delay $fabric_inputs
set_input_delay {*}$clk_outside -min 0 $fabric_inputs
set_output_delay {*}$clk_outside -max $fabric_delay $fabric_outputs
set_output_delay {*}$clk_outside -min 0 $fabric_outputs

# Memory ports
set memory_inputs [get_ports -filter "direction == input" mem*]
set memory_outputs [get_ports -filter "direction == output" mem*]
set_input_delay {*}$clk_outside -max $memory_delay $memory_inputs
set_input_delay {*}$clk_outside -min 0 $memory_inputs
set_output_delay {*}$clk_outside -max $memory_delay $memory_outputs
set_output_delay {*}$clk_outside -min 0 $memory_outputs

# Test ports of chains 0 to 18
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $clk_scan_in]]
set_input_delay {*}$clk_outside -max $fabric_delay $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_output_delay {*}$clk_outside -max $fabric_delay [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]

# Functional mode holds scan_en low, and every scan flop (SDFH) then takes D, so a scan input
# reaches no register and the scan outputs carry nothing that the chip reads. Setup on their paths
# is timed in shift mode alone. Hold stays timed in both modes, so that every repair stage, which
# reads the functional mode, also mends the chain heads. The flops' SI pins keep their setup checks,
# which the library does not condition on SE, so the hops inside the chains stay timed in both modes.
if {$timing_mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# APB PORT BUDGETS
set apb_outside [at_mean_arrival apb_pclk]
set apb_delay [expr {ceil(0.50 * $apb_period)}]
set apb_scan_delay [expr {ceil(0.40 * $apb_period)}]

# Bus
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Chain 19 holds the APB side of the registers, so its scan ports belong to apb_pclk.
set_input_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[19]}]

# CLOCK DOMAIN CROSSINGS
# From APB to clk the request level enters a two-flop synchronizer, and the index, direction and
# write data stay held until the acknowledge returns. One clk period lets a held word settle before
# the synchronized request selects it.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $clk_period
# From clk to APB the acknowledge enters a two-flop synchronizer, and the read data word, loaded on
# the same edge, stays held until the request falls. One clk period keeps it ahead of the acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $clk_period
# The clocks are asynchronous, so hold is cut from APB to clk and only the bound above applies.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold is cut from clk to APB for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# ASYNCHRONOUS RESETS
# rst_n clears the reset synchronizer's first two flops asynchronously and reaches the domain through
# two more, so the pin has no input delay. Bound it to one clk period, which in shift mode also covers the bypass.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# apb_presetn does the same for the APB side and is bounded to one APB period.
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] $apb_period
# The release is asynchronous to the clock and settles in the second flop, so removal at the clear
# pins is cut.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

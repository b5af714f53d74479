# Top port budgets

# Measure port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Budget the AXI4-Lite port and the interrupt
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$axi_clock -max 7.8 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 7.8 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Budget the symbol stream
set symbol_inputs [get_ports {sym_data sym_valid sym_last}]
set_input_delay {*}$core_clock -max 3.5 $symbol_inputs
set_input_delay {*}$core_clock -min 0.0 $symbol_inputs
set_output_delay {*}$core_clock -max 3.5 [get_ports sym_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports sym_ready]

# Budget the window strobe
set_input_delay {*}$core_clock -max 4.3 [get_ports win_strobe]
set_input_delay {*}$core_clock -min 0.0 [get_ports win_strobe]

# Budget the canceller stream
set canceller_outputs [get_ports {cnc_data cnc_valid cnc_last}]
set_input_delay {*}$core_clock -max 3.9 [get_ports cnc_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports cnc_ready]
set_output_delay {*}$core_clock -max 3.9 $canceller_outputs
set_output_delay {*}$core_clock -min 0.0 $canceller_outputs

# Budget the scan chain ends
# The tester gets 30% of the period. In functional mode this times the chain
# ends that are also functional registers.
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out]

# Bound the core reset pin
# rst_n is asynchronous. It reaches only the first synchronizer stage in
# functional mode, and every core reset pin through the synchronizer's bypass
# in shift. Half a period keeps that net short without claiming a clock.
set_max_delay -ignore_clock_latency [expr {$clk_period / 2}] -from [get_ports rst_n]

# Bound the AXI reset pin
# axi_rst_n is asynchronous in the same way, in the AXI domain.
set_max_delay -ignore_clock_latency [expr {$axi_clk_period / 2}] -from [get_ports axi_rst_n]

# Drop the hold checks from the reset pins
# Neither pin has a clock, and each one is sampled by a synchronizer.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

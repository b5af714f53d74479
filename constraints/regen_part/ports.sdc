# Partition port budgets

# Measure port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Budget the update, drain and control ports
# Both sides of these ports are registered. The top gets 6.0 ns of the cycle
# for its register and the spine wire, and the partition keeps the other
# 2.42 ns for its port register and a buffer at the pin.
set interface_inputs [get_ports -filter "direction == input" {upd_* drn_* ctl_*}]
set interface_outputs [get_ports -filter "direction == output" {drn_* ctl_*}]
set_input_delay {*}$core_clock -max 6.0 $interface_inputs
set_input_delay {*}$core_clock -min 0.0 $interface_inputs
set_output_delay {*}$core_clock -max 6.0 $interface_outputs
set_output_delay {*}$core_clock -min 0.0 $interface_outputs

# Budget the scan chain ends
set_input_delay {*}$core_clock -max 6.0 [get_ports scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in]
set_output_delay {*}$core_clock -max 6.0 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out]

# Budget the core reset
# rst_n comes from the top's reset synchronizer and is released on a clock
# edge, so it is timed for recovery and removal. The top's reset tree and the
# partition's own each get half the period.
set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]

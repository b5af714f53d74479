# Top constraints, scan shift

# Shift both clocks at 25 MHz
set clk_period 40.0
set axi_clk_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Hold test mode on, so every clock gate is open and each domain's reset follows its pin
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

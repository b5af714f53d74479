# Partition constraints, scan shift

# Shift at 25 MHz
set clk_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Hold test mode on, so every clock gate is open
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

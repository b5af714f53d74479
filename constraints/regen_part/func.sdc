# Partition constraints, functional mode

# Run the core clock at 115.2 MHz
set clk_period 8.6805
source [file join [file dirname [info script]] clocks.sdc]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# Top constraints, functional mode

# Run the core clock at 115.2 MHz and the AXI4-Lite clock at 57.6 MHz
set clk_period 8.6805
set axi_clk_period 17.361
source [file join [file dirname [info script]] clocks.sdc]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off, so clock gates follow their enables and resets come from the synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

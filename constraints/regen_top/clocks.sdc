# Top clocks and electrical limits

# Create the core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Create the AXI4-Lite clock
# axi_clk comes from the same source as clk with its rising edges aligned, so
# both start at time 0 and every path between them is timed as related.
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

# Set the clock uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit fanout and transition
# The 1.0 ns transition limit is the SRAM libraries' default, the lowest of
# the kit's defaults in this block.
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

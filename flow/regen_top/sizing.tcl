# Top driver sizing after the engineering change

# Size up the drivers of nets slower than 0.8 ns on the nominal extraction
# The ECO's own limit. Route-15's ECO database read 17 pins over 1 ns there
# (2.04 ns the worst), on nets that its second round had made; one round of
# sizing on that database's extraction in an experiment sized up 5 drivers
# and left no slew or capacitance miss.
set sizing_slew_limit 0.8

# Hold the SRAM and partition input pins to 0.5 ns on the nominal extraction
# Route-15's sign-off read u_ctrl/u_symbols.u_symbol_half1.u_macro/A_DIN[9]
# at 0.602 ns against the SRAM's 0.595 ns at the slow corner with the rules'
# maximum RC, 12% above the nominal capacitance; its driver, a sg13g2_buf_2,
# drives 665 um to the pin.
set sizing_macro_slew_limit 0.5

# Take out a port buffer that leaves its port register over 0.2 ns late
# Route-15's sign-off held clk's port registers to 0.5 ns of their mean and
# read 0.507 ns at u_chipsynth/g_lane[0].u_lane.sf_log[4][2] (the scan chain
# end before scan_out[7]), behind the tree stage's clock_port_31, which adds
# 0.2 ns at the slow corner. On the nominal extraction of route-15's ECO
# database this stage reads that register 0.232 ns after the mean (the
# sign-off's figure is over twice that), and the next latest of clk's port
# registers 0.082 ns after it.
set sizing_port_window 0.2

# Repair setup to 0.1 ns and hold to 0.06 ns on the sign-off's corner parasitics
# The release run's top missed setup at sign-off by 0.0006 ns on one endpoint
# and hold in flat timing by 0.032 ns (runs/release-1.0.rst). The hold margin
# is the ECO's; the setup margin covers the rules' corners being read here
# on the stage's own global-route estimate for the nets that it changes.
set sizing_setup_margin 0.1
set sizing_hold_margin 0.06
set sizing_corner_factors {slow 1.12 fast 0.88}

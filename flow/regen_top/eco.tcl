# Top engineering changes

# Aim 20% under each slew limit on the nominal extraction
# Sign-off extracts the slow corner with the rules' maximum RC, about 11%
# above nominal, and its coupling adds to the long spine buses.
set eco_slew_margin 20

# Repair hold at both corners with 0.06 ns of margin
# Route-7 repaired to 0.03 ns and read -0.003 ns at sign-off and -0.035 ns
# in flat timing, both at the fast corner.
set eco_hold_margin 0.06

# Repair setup to 0.25 ns above the nominal extraction
# Sign-off times the slow corner with the rules' maximum RC. Route-7 repaired
# to 0.1 ns here and read -0.145 ns at sign-off.
set eco_setup_margin 0.25

# Repair in two rounds
# The nets that a round routes again can break slew limits of their own.
# Route-7's one round left 19 slew misses at sign-off, the worst (1.31 ns)
# on a pin that the round had not reported.
set eco_rounds 2

# Size up or buffer the drivers of nets slower than 0.8 ns on the extraction
# The cells' limit is 1 ns, and route-7's worst sign-off miss, at the rules'
# maximum RC, was 1.31 ns.
set eco_upsize_slew_drivers 1
set eco_upsize_slew_limit 0.8

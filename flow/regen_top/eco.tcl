# Top engineering changes

# Aim 20% under each slew limit on the nominal extraction
# Sign-off extracts the slow corner with the rules' maximum RC, about 11%
# above nominal, and its coupling adds to the long spine buses.
set eco_slew_margin 20

# Repair hold at both corners with a small margin
set eco_hold_margin 0.03

# Repair setup to 0.1 ns above the nominal extraction
# Sign-off times the slow corner with the rules' maximum RC.
set eco_setup_margin 0.1

# Repair in one round
# Global route's estimate leaves out coupling on the long spine buses, and
# route-6 read -0.589 ns at sign-off against +0.129 ns at global route.
set eco_rounds 1

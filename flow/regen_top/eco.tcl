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

# No repair round
# A round reroutes its nets with the detailed router, which spends its
# iterations on the spot over the path table (see setup.tcl). Global route
# left +0.129 ns, hold +0.014 ns and two slew or capacitance misses on the
# estimate, so the round is left out until that spot routes clean.
set eco_rounds 0

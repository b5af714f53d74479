# Partition engineering changes

# Aim 20% under each slew limit on the nominal extraction
# Sign-off extracts the slow corner with the rules' maximum RC, about 11%
# above nominal, and its coupling adds to the long read-data buses.
set eco_slew_margin 20

# Repair hold at both corners with a small margin
set eco_hold_margin 0.03

# Repair setup to 0.1 ns above the nominal extraction
# Sign-off times the slow corner with the rules' maximum RC.
set eco_setup_margin 0.1

# Repair in two rounds
# Some nets that a repair adds run into SRAM pins through the crowded
# channels and are routed round the macros, up to 2 mm. The second round
# sees their extracted load and sizes their drivers. Routing the whole
# partition again instead of the changed nets left the same detours. A
# third round stopped in the resizer (RSZ-0074, a global route that reached
# one of a net's eight pins).
set eco_rounds 2

# Size up or buffer the drivers of nets slower than 0.8 ns on the extraction
# With the fitted layer RC the flow's repairs left 14 nets over the 1 ns
# limit on the extraction, which repair_design did not change in either
# round, and sign-off read 12 pins over, worst 1.158 ns.
set eco_upsize_slew_drivers 1
set eco_upsize_slew_limit 0.8

# Put repeaters on nets longer than 1 mm
# At 400 um the first round added 290 cells and 1,469 nets to route again,
# and the incremental global route stopped on congestion (GRT-0232).
set eco_max_wire_length 1000

# Take the changed nets' wires off before the incremental global route
# This older order leaves those wires as blockages for the router (see the
# stage). The partition keeps it: its first round changes 330 nets, whose
# guides stay within the stage's detour bound in either order; route-11's
# partition, made in this order, signs off; and in route-15's experiment
# the router's own order read -0.238 ns after the first round against
# -0.193 ns in this one, so the order is not what limits the partition.
set eco_wires_off_first 1

# Top global-route settings, read by the global-route stage only

# Repair antennas at global route with a 30% margin
# With the stage's 10%, route-12's global route left no antenna net, but its
# detailed route took 80 nets over the limit (138 diodes), and the routing
# after those diodes stuck at 2 markers from its 19th iteration to its 43rd
# and was stopped, where the first routing had converged. Route-10's first
# check after routing found 72 nets. A wider margin puts more of the diodes
# in before the router starts.
set grt_antenna_margin 30

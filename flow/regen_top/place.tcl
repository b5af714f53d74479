# Top placement options

# Place for routability as well as timing
# Route-11's placement gave a first global route of 6.04 m with Metal3 at
# 52.5% of its tracks, and its detailed route took 51 iterations and over
# four hours to come within 2 markers; route-10's, at 5.53 m and 49.1%,
# converged in 9 iterations. The placer's routability mode estimates the
# routing demand while it places and spreads cells where the demand exceeds
# the tracks. On route-12's placement it found the demand under its target
# and spread nothing, so it is a guard here, not a measured gain.
set place_options -routability_driven

# Top driver sizing after the engineering change

# Size up the drivers of nets slower than 0.8 ns on the nominal extraction
# The ECO's own limit. Route-15's ECO database read 17 pins over 1 ns there
# (2.04 ns the worst), on nets that its second round had made; one round of
# sizing on that database's extraction in an experiment sized up 5 drivers
# and left no slew or capacitance miss.
set sizing_slew_limit 0.8

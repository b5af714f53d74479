# Pieris-REGEN partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size is 15,000 cells; the ceiling allows for synthesis settings
cells = 30000

[limits]
# 3% per rail, shared with the top level
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.6805
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# outline at RTL freeze: 1.4:1 core at 52% starting utilization of the
# synthesized cells and the four chip buffer macros, with the pin margin
[[goal]]
figure = "die_area_um2"
min = 1485000
max = 1516000

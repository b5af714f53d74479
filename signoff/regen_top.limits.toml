# Pieris-REGEN top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic is 15,000 cells; the ceiling allows for synthesis settings
cells = 30000

[limits]
# 3% per rail, shared with the partitions
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.6805
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.361
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "win_strobe"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "cnc_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# sustained rate over the 60-stream window, from the testbench's workload run
[[goal]]
figure = "sustained_chip_updates_per_cycle"
value = "bench_workload_chip_updates / bench_workload_cycles"
min = 6.0

# outline at RTL freeze: four partitions, two channels and the spine
[[goal]]
figure = "die_area_um2"
max = 8750000

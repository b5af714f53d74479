include = "signoff/regen_top.limits.toml"
design = "designs/regen_top.json"
related_clocks = [["clk", "axi_clk"]]

# The routed partition's views; CI's early run reads the placed partition's
# views in build/regen_part/early instead.
[vars]
part_views = "build/regen_part"

[files]
synth = "build/regen_top/synth.v"
odb = "build/regen_top/final.odb"
gds = "build/regen_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "regen_part"
lef = "$part_views/regen_part.lef"
gds = "build/regen_part/final.gds"
lib = { slow = "$part_views/regen_part_slow.lib", typical = "$part_views/regen_part_typ.lib", fast = "$part_views/regen_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/regen_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regen_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "with test_mode high each domain's reset follows its pin, so that a scanned synchronizer stage cannot reset the chains while they shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk registers to axi_clk registers"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (00) or SLVERR (10) only, so bit 0 of each is always 0"

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "win_strobe"
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "cnc_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 12.0]

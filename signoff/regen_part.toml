include = "signoff/regen_part.limits.toml"
design = "designs/regen_part.json"

[files]
synth = "build/regen_part/synth.v"
odb = "build/regen_part/final.odb"
gds = "build/regen_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition is tested where it stands, by the top's bench, which needs the top's memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/regen_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regen_part/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.34]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "upd_*"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "drn_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 6.0]

# Dundalk-IMA sign-off configuration
include = "signoff/ima.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ima_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ima_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Scan chains are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted by the layout flow; functional mode holds scan_en and scan_mode low"

# Port budgets the specification leaves open: scan ports in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of the chip around the block (Dundalk-IMA plan, Floorplan)
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "apb_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "apb_p*"
driver = "sg13g2_buf_4"
load_ff = 55

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_4"
load_ff = 55

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

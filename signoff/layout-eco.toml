# ECO on the kit update: the ECO's routed design, read with the updated kit
[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/eco/6_final.def"
gds = "build/flow/eco/6_final.gds"

# Technology LEF with 15% more capacitance on Metal1 to Metal5 (make kit-update)
[platform]
lef = ["build/kit_update/platform/lef/sg13g2_tech.lef", "build/kit_update/platform/lef/sg13g2_stdcell.lef"]

# Extraction rules with the same change. Sign-off spreads the released
# kit's nominal rules to the slow and fast corners by 1.12 and 0.88 in
# capacitance, but takes a project's rules as given, so each corner gets the
# updated rules with that spread (make kit-update).
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit_update/rc_corners/max.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit_update/platform/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit_update/rc_corners/min.rules"

# The ECO keeps the logic, clock tree, placement, pins and outline of the
# frozen routed design
[frozen]
start = "build/flow/results/6_final.def"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# At most 10% of the placed instances added, removed or resized
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / placed_cells"
max = 10

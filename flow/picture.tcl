# Layout picture

# Read the views and the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMA_DEF)

# Show cells, macros and blockages without wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# Write the whole die
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] \
    -width 1600 $::env(IMA_PICTURE)

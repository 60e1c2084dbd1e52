# Layout picture

# Read the views and the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMA_DEF)

# Show cells, macros and blockages, and the signal wires only of a routed
# design, without the grid's top straps that would hide them
set wires [expr {[info exists ::env(IMA_WIRES)] && $::env(IMA_WIRES)}]
gui::set_display_controls "Layers/*" visible $wires
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible $wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# Fill the placed cells with a highlight colour. The viewer leaves out cells
# under about a pixel high, and the density heat map counts the fixed SRAMs as
# full bins, so neither shows the placement at 600 px wide.
if {!$wires} {
    select -type Inst -filter "Placement status=PLACED" -highlight 0
}

# Write the whole die
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDefUnits]
set width [expr {[info exists ::env(IMA_PICTURE_WIDTH)] ? $::env(IMA_PICTURE_WIDTH) : 1600}]
save_image -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] \
    -width $width $::env(IMA_PICTURE)

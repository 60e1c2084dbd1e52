# Floorplan geometry of Dundalk-IMA

# Read the outline
set block [ord::get_db_block]
set micron [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Read the SRAM and site sizes
set sram_master [[ord::get_db] findMaster $::env(IMA_SRAM_CELL)]
set sram_width [expr {[$sram_master getWidth] / double($micron)}]
set sram_height [expr {[$sram_master getHeight] / double($micron)}]
set site_width 0.48
set row_height 3.78
set halo $::env(IMA_HALO)
set sram_gap $::env(IMA_SRAM_GAP)

# Place the keep-out at the north-east corner
set keepout $::env(IMA_KEEPOUT)
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]

# Put the north strip against the core top, from the west edge
set north_y [expr {$core_bottom + floor(($core_top - $core_bottom - $sram_height) / $row_height) * $row_height}]
set north_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend north_x [expr {$core_left + $column * ($sram_width + $sram_gap)}]
}

# Split the south strip in two pairs against the core's side edges
set south_y $core_bottom
set pair_width [expr {2 * $sram_width + $sram_gap}]
set east_pair_x [expr {$core_left + floor(($core_right - $core_left - $pair_width) / $site_width) * $site_width}]
set south_x [list $core_left [expr {$core_left + $sram_width + $sram_gap}] \
    $east_pair_x [expr {$east_pair_x + $sram_width + $sram_gap}]]

# Derive the south gap and the channel between the strips
set gap_left [expr {$core_left + $pair_width + $halo}]
set gap_right [expr {$east_pair_x - $halo}]
set channel_bottom [expr {$south_y + $sram_height + $halo}]
set channel_top [expr {$north_y - $halo}]

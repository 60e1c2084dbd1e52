# Feed points of the grid on its TopMetal1 straps

read_db $::env(IMA_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set pitch [expr {round($::env(IMA_FEED_PITCH) * $micron)}]

# Take each strap at a fixed pitch along its length, from its middle out
set out [open $::env(IMA_FEED_POINTS) w]
puts $out "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set reach [expr {([$shape yMax] - [$shape yMin]) / 2 - $pitch / 4}]
            for {set offset 0} {$offset <= $reach} {incr offset $pitch} {
                lappend points [list $x [expr {$middle + $offset}]]
                if {$offset > 0} {
                    lappend points [list $x [expr {$middle - $offset}]]
                }
            }
        }
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    set items [lmap point $points {
        format {["TopMetal1", %.2f, %.2f]} [expr {[lindex $point 0] / $micron}] [expr {[lindex $point 1] / $micron}]
    }]
    puts $out "sources.$net = \[[join $items {, }]\]"
    puts "$net: [llength $points] feed points on TopMetal1"
}
close $out

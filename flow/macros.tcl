# SRAM placement and keep-out

source $::env(IMA_FLOW_DIR)/geometry.tcl

# Find the SRAMs by master, in bank order
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IMA_SRAM_CELL)} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
    error "expected 8 SRAMs, found [llength $srams]"
}

# Place banks 0 to 3 on the north strip, pins facing down into the channel
foreach name [lrange $srams 0 3] x $north_x {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
}

# Place banks 4 to 7 on the south strip, mirrored so that their pins face up
foreach name [lrange $srams 4 7] x $south_x {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
}

# Fix them and give each a halo
foreach name $srams {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set margin [expr {round($halo * $micron)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    puts [format "SRAM %-40s %-3s at %9.3f %9.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# Keep each bank port's registers and clock gate along its SRAM's pin edge.
# Without this the placer pulls the capture registers towards their readers
# and the SRAM read, which has under 2 ns after the macro's access time,
# pays for the wire; the next stage has the whole cycle for it.
set depth [expr {round($::env(IMA_BANK_DEPTH) * $micron)}]
set gap [expr {round($halo * $micron)}]
foreach name $srams {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y2 [expr {[$box yMin] - $gap}]
        set y1 [expr {$y2 - $depth}]
    } else {
        set y1 [expr {[$box yMax] + $gap}]
        set y2 [expr {$y1 + $depth}]
    }
    set prefix [string range $name 0 [string first u_sram $name]-1]
    set region [odb::dbRegion_create $block "${prefix}port"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    set group [odb::dbGroup_create $region "${prefix}port"]
    set members 0
    foreach cell [$block getInsts] {
        if {$cell ne $inst && [string first $prefix [$cell getName]] == 0} {
            $group addInst $cell
            incr members
        }
    }
    puts "Bank port ${prefix}: $members cells kept within [expr {$depth / $micron}] um of the pin edge"
}

# Block the keep-out for cells, signal routing and the grid
lassign [lmap value $keepout_box {expr {round($value * $micron)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Floorplan and scan check

# Read the layout, as a database, as DEF or as the written abstract
if {$::env(IMA_STAGE) eq "abstract"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(IMA_LEF)
} elseif {[info exists ::env(IMA_DEF)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(IMA_DEF)
} else {
    read_db $::env(IMA_DB)
}
set stage $::env(IMA_STAGE)
set tech [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
set failures 0
set misses 0

proc um {value} {
    return [format %.3f [expr {$value / $::micron}]]
}

# Find a miss that stands in the project's pending list under the item's name
proc listed {item} {
    if {![file exists signoff/pending]} {
        return 0
    }
    set handle [open signoff/pending]
    set rows [split [read $handle] "\n"]
    close $handle
    foreach row $rows {
        if {[lindex [split [string trim $row]] 0] eq $item} {
            return 1
        }
    }
    return 0
}

# A listed miss is printed as such and does not stop the flow
proc verdict {item ok text} {
    if {$ok} {
        puts "PASS $item: $text"
    } elseif {[listed $item]} {
        puts "MISS $item: $text (listed in signoff/pending)"
        incr ::misses
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

proc box {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc covers {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx1 && $ay1 <= $by1 && $ax2 >= $bx2 && $ay2 >= $by2}
}

# Check the abstract: no shape in the keep-out on any layer, and an outline
# on OVERLAP that leaves it out
if {$stage eq "abstract"} {
    set master [[ord::get_db] findMaster ima]
    if {$master eq "NULL"} {
        puts "FAIL keepout_abstract: no macro ima in $::env(IMA_LEF)"
        exit 1
    }
    puts "Checking the abstract $::env(IMA_LEF)"
    set size [expr {round($::env(IMA_KEEPOUT) * $micron)}]
    set keepout [list [expr {[$master getWidth] - $size}] [expr {[$master getHeight] - $size}] \
                     [$master getWidth] [$master getHeight]]
    set inside {}
    set outline 0
    foreach shape [$master getObstructions] {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "OVERLAP"} {
            incr outline
        }
        if {[overlaps [box $shape] $keepout]} {
            lappend inside "obstruction on $layer"
        }
    }
    foreach port [$master getMTerms] {
        foreach pin [$port getMPins] {
            foreach shape [$pin getGeometry] {
                if {[overlaps [box $shape] $keepout]} {
                    lappend inside "[$port getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    verdict keepout_abstract [expr {[llength $inside] == 0 && $outline > 0}] \
        "[llength $inside] shapes in the keep-out [lrange $inside 0 5], $outline outline rectangles on OVERLAP"
    puts "$failures failed, $misses listed misses"
    exit [expr {$failures > 0}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking the $stage layout of [$block getName]"

# Measure the utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $::env(IMA_SRAM_CELL)} {
            lappend srams $inst
        }
    } elseif {[$master isCore] && ![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set target $::env(IMA_TARGET_UTILIZATION)
if {$stage eq "floorplan"} {
    set low [expr {$target - 0.01}]
    set high [expr {$target + 0.01}]
} else {
    set low [expr {$target - 0.01}]
    set high [expr {$target + 0.05}]
}
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f %% of the core (cells %.3f mm2, macros %.3f mm2), allowed %.0f to %.0f %%" \
        [expr {100 * $utilization}] [expr {$cell_area / $micron / $micron / 1e6}] \
        [expr {$macro_area / $micron / $micron / 1e6}] [expr {100 * $low}] [expr {100 * $high}]]

# Find the keep-out at the north-east corner
set size [expr {round($::env(IMA_KEEPOUT) * $micron)}]
set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]

# Keep cells out of it
set inside {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box [$inst getBBox]] $keepout]} {
        lappend inside [$inst getName]
    }
}
verdict keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] cells in the keep-out [lrange $inside 0 4]"

# Block it for cells and on Metal1 to Metal5
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box [$blockage getBBox]] $keepout]} {
        set blocked 1
    }
}
verdict keepout_placement $blocked "hard placement blockage over the keep-out"
set layers_blocked {}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[covers [box $shape] $keepout]} {
        lappend layers_blocked [[$shape getTechLayer] getName]
    }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $layers_blocked} {
        lappend missing $layer
    }
}
verdict keepout_routing [expr {[llength $missing] == 0}] "routing blockages on [lsort -unique $layers_blocked], missing [expr {$missing eq "" ? "none" : $missing}]"

# Keep the grid out of it
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps [box $shape] $keepout]} {
                incr shapes
            }
        }
    }
}
verdict keepout_grid [expr {$shapes == 0}] "$shapes grid shapes in the keep-out"

# Check the pin sides and layers
set sides {
    west  {ds_in_* us_out_*}
    east  {ds_out_* us_in_*}
    south {apb_* clk apb_clk rst_n apb_rst_n scan_*}
}
set wrong {}
set placed_pins 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            incr placed_pins
            set layer [[$shape getTechLayer] getName]
            set side ""
            if {[$shape xMin] <= [$die xMin]} {
                set side west
            } elseif {[$shape xMax] >= [$die xMax]} {
                set side east
            } elseif {[$shape yMin] <= [$die yMin]} {
                set side south
            } elseif {[$shape yMax] >= [$die yMax]} {
                set side north
            }
            if {$side ne $want || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
                lappend wrong "$name on $side $layer"
            }
        }
    }
}
verdict pin_sides [expr {[llength $wrong] == 0 && $placed_pins >= 159}] \
    "$placed_pins pin shapes, [llength $wrong] on a wrong side or layer [lrange $wrong 0 4]"

# Check the SRAMs: eight, fixed, on the grid, not overlapping
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set north {}
set south {}
set faults {}
foreach sram $srams {
    set outline [box [$sram getBBox]]
    lassign $outline x1 y1 x2 y2
    set name [$sram getName]
    if {![$sram isFixed]} {
        lappend faults "$name not fixed"
    }
    if {$x1 % $grid || $y1 % $grid} {
        lappend faults "$name off the manufacturing grid"
    }
    if {![covers [box $core] $outline]} {
        lappend faults "$name outside the core"
    }
    if {[overlaps $outline $keepout]} {
        lappend faults "$name in the keep-out"
    }
    foreach other $srams {
        if {$other ne $sram && [overlaps $outline [box [$other getBBox]]]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    if {$y1 > ([$core yMin] + [$core yMax]) / 2} {
        lappend north $sram
    } else {
        lappend south $sram
    }
}
verdict macro_count [expr {[llength $srams] == 8 && [llength $north] == 4 && [llength $south] == 4}] \
    "[llength $srams] SRAMs, [llength $north] north and [llength $south] south"
verdict macro_legal [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"

# North strip: unrotated, against the top edge; south strip: mirrored, against the bottom
set row [expr {round(3.78 * $micron)}]
set faults {}
foreach sram $north {
    if {[$sram getOrient] ne "R0"} {
        lappend faults "[$sram getName] is [$sram getOrient], not R0"
    }
    if {[$core yMax] - [[$sram getBBox] yMax] > $row} {
        lappend faults "[$sram getName] not on the north edge"
    }
}
foreach sram $south {
    if {[$sram getOrient] ne "MX"} {
        lappend faults "[$sram getName] is [$sram getOrient], not MX"
    }
    if {[[$sram getBBox] yMin] - [$core yMin] > $row} {
        lappend faults "[$sram getName] not on the south edge"
    }
}
verdict macro_orientation [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"

# South strip: a gap in the middle that holds the south pins
set widest 0
set gap_left 0
set gap_right 0
foreach sram [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south] {
    if {[info exists last] && [[$sram getBBox] xMin] - $last > $widest} {
        set widest [expr {[[$sram getBBox] xMin] - $last}]
        set gap_left $last
        set gap_right [[$sram getBBox] xMin]
    }
    set last [[$sram getBBox] xMax]
}
set outside 0
foreach port [$block getBTerms] {
    lassign [box [$port getBBox]] x1 y1 x2 y2
    if {$y1 <= [$die yMin] && ($x1 < $gap_left || $x2 > $gap_right)} {
        incr outside
    }
}
verdict south_gap [expr {$widest > 0 && $outside == 0 && $gap_left > [$die xMax] / 4 && $gap_right < 3 * [$die xMax] / 4}] \
    "gap from [um $gap_left] to [um $gap_right] um, $outside south pins outside it"

# Routing layers of the flow and of the grid
set top_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                lappend top_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $top_layers]
verdict routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "Metal1" && $::env(MAX_ROUTING_LAYER) eq "Metal5"
                              && "TopMetal2" ni $grid_layers}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), grid on $grid_layers"

# Trace the scan chains from scan_in to scan_out, through buffers and
# the inverter pairs of timing repair
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend loads {*}[next_loads [[$inst findITerm X] getNet]]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend loads {*}[next_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads [list pin [[$iterm getMTerm] getName] $inst]
        }
    }
    foreach port [$net getBTerms] {
        lappend loads [list port [$port getName]]
    }
    return $loads
}

if {$stage eq "place"} {
    set lengths {}
    set ends {}
    set scan_total 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_total
        }
    }
    set seen 0
    for {set chain 0} {$chain < $::env(IMA_SCAN_CHAINS)} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {$net ne "NULL"} {
            set step ""
            foreach load [next_loads $net] {
                lassign $load kind name inst
                if {$kind eq "port" && $name eq "scan_out\[$chain\]"} {
                    set end $name
                } elseif {$kind eq "pin" && $name eq "SCD"} {
                    set step $inst
                }
            }
            if {$end ne "" || $step eq ""} break
            incr length
            set net [[$step findITerm Q] getNet]
        }
        lappend lengths $length
        lappend ends $end
        incr seen $length
    }
    set complete [expr {[llength [lsearch -all -exact $ends ""]] == 0}]
    set core_lengths [lrange $lengths 0 end-1]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    verdict scan_chains [expr {$complete && $seen == $scan_total && $spread <= 1}] \
        "[llength $lengths] chains of $lengths flip-flops, $seen of $scan_total scan flip-flops reached"
}

puts "$failures failed, $misses listed misses"
if {$failures > 0} {
    exit 1
}

# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDefUnits]
set chain_count $::env(IMA_SCAN_CHAINS)

# Find the clock port behind a clock pin, through gates and buffers
proc clock_root {net} {
    foreach port [$net getBTerms] {
        return [$port getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                return [clock_root [$input getNet]]
            }
        }
    }
    return ""
}

# Place the cells roughly first, since the pins are fixed and the flow skips it
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density $::env(PLACE_DENSITY)
}

# Sort the scan flip-flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}
foreach root [dict keys $domains] {
    puts "Scan flip-flops on $root: [llength [dict get $domains $root]]"
    if {$root ni {clk apb_clk}} {
        error "scan flip-flops on an unknown clock root '$root'"
    }
}

# Cut the core domain into slices of equal count from west to east
set core_cells [lsort -integer -index 1 [dict get $domains clk]]
set slices [expr {$chain_count - 1}]
set total [llength $core_cells]
set chains {}
for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $total / $slices}]
    set last [expr {($slice + 1) * $total / $slices - 1}]
    lappend chains [lrange $core_cells $first $last]
}
lappend chains [dict get $domains apb_clk]

# Order each chain in bands from south to north, alternating direction, and
# start the first band at the end nearer to the chain's scan_in pin
set band [expr {round(50 * $micron)}]
set ordered {}
set index 0
foreach chain $chains {
    set rows {}
    foreach cell $chain {
        dict lappend rows [expr {[lindex $cell 2] / $band}] $cell
    }
    set pin_x [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]
    set first [lsort -integer -index 1 [dict get $rows [lindex [lsort -integer [dict keys $rows]] 0]]]
    set east [expr {abs([lindex $first 0 1] - $pin_x) <= abs([lindex $first end 1] - $pin_x)}]
    incr index
    set path {}
    foreach row [lsort -integer [dict keys $rows]] {
        set cells [lsort -integer -index 1 [dict get $rows $row]]
        if {!$east} {
            set cells [lreverse $cells]
        }
        lappend path {*}[lmap cell $cells {lindex $cell 0}]
        set east [expr {!$east}]
    }
    lappend ordered $path
}

# Give a flip-flop's Q a net if it has none
proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# Stitch scan_in[i] through the chain to scan_out[i]
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
set buffer_master [$db findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set path [lindex $ordered $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set position 0
    foreach inst $path {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        puts $report "$chain\t$position\t[$inst getName]\t[expr {$chain == $chain_count - 1 ? "apb_clk" : "clk"}]"
        incr position
    }

    # Replace the tie on scan_out[i] with a buffer from the last Q
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach pin [$tie getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
                incr used
            }
        }
        if {$used == 0} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set pin_box [$port getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(5 * $micron)}]
    $buffer setPlacementStatus PLACED
    puts "Scan chain $chain: [llength $path] flip-flops"
}
close $report

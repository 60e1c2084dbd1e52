# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_cells [dict values $scan_twin]
set scan_enable [[$block findBTerm scan_en] getNet]

# A register named stage1 is the first stage of ima_sync or ima_reset_sync,
# which must stay a plain flip-flop so that no chain passes through it.
set sync_first {(^|\.)stage1(\$|$)}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]

    # Skip logic, scan cells and synchronizer first stages
    if {![dict exists $scan_twin $master]} {
        set cell [$inst getMaster]
        if {[$cell isSequential] && [$cell isCore] && $master ni $scan_cells
            && ![string match *lgcp* $master]} {
            error "no scan twin for $name ($master)"
        }
        continue
    }
    if {[regexp $sync_first $name]} {
        lappend kept $name
        continue
    }

    # Note the connections
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    # Replace the cell under the same name
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}.scan"]
    odb::dbInst_destroy $inst
    $twin rename $name
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flip-flops swapped, [llength $kept] synchronizer first stages kept"
foreach name [lsort $kept] {
    puts "  kept $name"
}
if {$swapped == 0} {
    error "no flip-flop was swapped"
}

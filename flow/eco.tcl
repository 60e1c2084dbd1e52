# ECO on the kit update

# Read the updated kit's views and the frozen routed design
set_thread_count $::env(NUM_CORES)
set kit $::env(IMA_KIT_PLATFORM)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_def $::env(IMA_FROZEN_DEF)
set block [ord::get_db_block]
source $kit/setRC.tcl
source $::env(IMA_FLOW_DIR)/route_layers.tcl

# Join the supplies of new cells as the grid does
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Keep the banned cells out of every repair, with the flow's own
set banned [split [string trim [read [open $::env(IMA_KIT_DIR)/banned.txt]]] "\n"]
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

# Extract the slow and fast corners with the rules of sign-off's ECO
# configuration, the cuts at the updated technology LEF's resistance, and
# time the functional mode
source $::env(IMA_FLOW_DIR)/cut_resistance.tcl
proc extract_and_time {name} {
    restore_cut_resistance $::env(IMA_KIT_PLATFORM)/lef/sg13g2_tech.lef
    foreach {corner rules} $::env(IMA_ECO_RULES) {
        puts "eco: $name $corner corner on $rules"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $::env(IMA_ECO_DIR)/${name}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(IMA_ECO_DIR)/${name}_$corner.spef
    }
    set setup [worst_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    puts "eco: $name setup [format %.3f $setup] ns at slow on max rules, hold [format %.3f $hold] ns at fast on min rules"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                          + [sta::max_fanout_violation_count]}]
    puts "eco: $name electrical violations $electrical"
    return [list $setup $hold $electrical]
}
set ::clock_tree_built 1
read_sdc $::env(IMA_SDC)
set_propagated_clock [all_clocks]
lassign [extract_and_time frozen] setup hold electrical

# Note each cell's master, so that the changes can be counted
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair only what the added capacitance broke, at both corners, with every
# frozen cell locked in its place. The hold margin is the one that the
# frozen layout kept at sign-off, not the flow's.
set hold_margin $::env(IMA_ECO_HOLD_MARGIN)
if {$setup >= 0 && $hold >= $hold_margin && $electrical == 0} {
    puts "eco: nothing to repair, 0 cells added, 0 removed, 0 resized"
} else {
    remove_fillers
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin

    # Count the changes against the frozen design
    set fillers [concat $::env(FILL_CELLS)]
    set added 0
    set resized 0
    set changed {}
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        } else {
            continue
        }
        lappend changed $inst
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    set removed 0
    dict for {name master} $masters {
        if {[$block findInst $name] eq "NULL" && $master ni $fillers} {
            incr removed
        }
    }
    puts "eco: $added cells added, $removed removed, $resized resized, [dict size $touched] nets to route again"

    # Legalize the new and resized cells among the locked ones, then fill the rows
    if {[llength $changed] > 0} {
        foreach inst $changed {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    # Route again the nets whose pins changed, and those whose wires a repair
    # took away while trying a change that it then undid
    foreach net [$block getNets] {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && $pins > 1} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    if {[dict size $touched] > 0} {
        detailed_route -droute_end_iter 64 -verbose 0
    }

    # Time the repaired design the same way
    lassign [extract_and_time eco] setup hold electrical
}

# Write the ECO database for the final steps
write_db $::env(IMA_ECO_DB)
write_def $::env(IMA_ECO_DIR)/eco.def

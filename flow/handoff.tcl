# Hand-off views of the routed block

# Read one corner's libraries and the routed layout
set corner $::env(IMA_CORNER)
set views $::env(IMA_VIEWS)
set out $::env(IMA_HANDOFF)
foreach lib $::env(IMA_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IMA_DB)

# Write the netlist and the abstract
if {"netlist" in $views} {
    write_verilog $out/ima.v
}
if {"lef" in $views} {
    write_abstract_lef -bloat_occupied_layers $out/ima_occupied.lef
}

# Extract this corner's wires
if {"spef" in $views} {
    source $::env(IMA_FLOW_DIR)/cut_resistance.tcl
    restore_cut_resistance $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef

    set rules $::env(IMA_RULES)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $out/ima_$corner.spef.raw

    # Name the corner and the rules below the first line
    set raw [open $out/ima_$corner.spef.raw]
    set spef [open $out/ima_$corner.spef w]
    puts $spef [gets $raw]
    puts $spef "// $::env(IMA_BLOCK), $corner corner, rules $rules"
    fcopy $raw $spef
    close $raw
    close $spef
    file delete $out/ima_$corner.spef.raw
}

# Stop unless a mode is timed, on this corner's wires
if {"sdc" ni $views && "liberty" ni $views} {
    exit
}
read_spef $out/ima_$corner.spef

# Leave out the port drivers for a timing model, which would otherwise count
# the clock port's driver into every arc. The written constraints keep them.
set mode $::env(IMA_MODE)
if {"liberty" in $views} {
    rename set_driving_cell ima_set_driving_cell
    proc set_driving_cell {args} {}
}

# Read the mode behind the built trees
set ::clock_tree_built 1
read_sdc constraints/ima_$mode.sdc
set_propagated_clock [all_clocks]

# Write the mode's constraints flat
if {"sdc" in $views} {
    write_sdc -digits 4 $out/ima_$mode.sdc
}

# Write the mode's timing model at this corner, named in its comment
if {"liberty" in $views} {
    set lib_file $out/ima_${mode}_$corner.lib
    write_timing_model -library_name ima_${mode}_$corner -cell_name ima $lib_file
    set file [open $lib_file]
    set text [read $file]
    close $file
    set note "$::env(IMA_BLOCK), $mode mode, $corner corner, parasitics ima_$corner.spef"
    if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
        error "no comment line in $lib_file"
    }
    set file [open $lib_file w]
    puts -nonewline $file $text
    close $file
}

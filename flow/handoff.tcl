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
    write_abstract_lef -bloat_occupied_layers $out/ima.lef
}

# Extract the wires once with the kit's nominal rules, then reuse them
if {"spef" in $views} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/ima.spef
}
read_spef $out/ima.spef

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

# Write the mode's constraints flat, or its timing model at this corner
if {"sdc" in $views} {
    write_sdc -digits 4 $out/ima_$mode.sdc
}
if {"liberty" in $views} {
    write_timing_model -library_name ima_${mode}_$corner -cell_name ima $out/ima_${mode}_$corner.lib
}

# Dundalk-IMA routing and finishing settings

# Diodes at the SRAMs' pins before global routing, then antennas repaired
# on the global routes
export PRE_GLOBAL_ROUTE_TCL = $(IMA_FLOW_DIR)/sram_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Fillers before detailed routing, without decaps, which break rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(IMA_FLOW_DIR)/fill.tcl

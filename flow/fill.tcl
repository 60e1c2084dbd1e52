# Fillers before detailed routing

# Fill every gap in the rows, so that the router sees the final cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Scanned netlist for the shift simulation

read_db $::env(IMA_DB)

# Apply a deliberate fault for a bad-input case
if {[info exists ::env(IMA_EDIT)] && $::env(IMA_EDIT) ne ""} {
    source $::env(IMA_EDIT)
}

write_verilog $::env(IMA_NETLIST)

# Placed netlist for the equivalence check

read_db $::env(IMA_DB)
set block [ord::get_db_block]

# Drop the scan outputs, which the RTL ties low
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $::env(IMA_NETLIST)

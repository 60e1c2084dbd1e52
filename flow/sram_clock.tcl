# Early SRAM clocks

# Ask for the SRAM clock pins ahead of the registers
# The tree builds a pin latency as skew and then removes it, so each SRAM
# clock arrives about IMA_SRAM_CLOCK_LEAD before the registers. Their inputs
# then meet hold with few buffers, and the read gains the same time.
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IMA_SRAM_CELL)} {
        lappend pins [get_pins "[$inst getName]/A_CLK"]
    }
}
set_clock_latency [expr {-$::env(IMA_SRAM_CLOCK_LEAD)}] $pins
puts "SRAM clocks: [llength $pins] clock pins asked for $::env(IMA_SRAM_CLOCK_LEAD) ns ahead"

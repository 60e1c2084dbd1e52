# SRAM clock lead after the tree

# Read both corners and the layout
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(IMA_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(IMA_SDC)
set_propagated_clock [all_clocks]
set failures 0

proc verdict {item ok text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

# Rising clock arrival at a pin, midway between early and late
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Find the SRAM clock pins
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IMA_SRAM_CELL)} {
        lappend pins [get_pins "[$inst getName]/A_CLK"]
    }
}

# Compare each with the registers' mean arrival at both corners
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set want $::env(IMA_SRAM_LEAD_[string toupper $corner])
    set leads {}
    foreach pin $pins {
        set time [arrival $pin $corner]
        lappend leads [expr {$time eq "" ? "none" : [format %.3f [expr {$mean - $time}]]}]
    }
    set numbers [lsearch -all -inline -not -exact $leads none]
    set least [expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : -1}]
    verdict sram_lead_$corner [expr {[llength $pins] == 8 && [llength $numbers] == 8 && $least >= $want}] \
        [format "registers at %.3f ns, SRAM clocks ahead by %s ns, at least %.2f wanted" $mean $leads $want]
}

puts "$failures failed"
if {$failures > 0} {
    exit 1
}

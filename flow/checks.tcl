# Constraint, macro and supply checks of a placement

# Read both corners and the layout
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(IMA_DB)
set block [ord::get_db_block]
set failures 0

proc verdict {item ok text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

# Read the constraints as sign-off does, keeping every message
set sdc $::env(IMA_SDC)
puts "Checking [file tail $sdc] on [file tail $::env(IMA_DB)]"
with_output_to_variable messages { read_sdc $sdc }
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
verdict sdc_read [expr {[llength $complaints] == 0}] \
    "[llength $complaints] messages while reading [lrange $complaints 0 5]"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every endpoint timed, every register clocked, no loops
set report $::env(IMA_REPORT)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks -no_output_delay > $report.setup_check
set lines [split [string trim [read [set file [open $report.setup_check]]]] \n]
close $file
set lines [lsearch -all -inline -not -exact $lines ""]
verdict check_setup [expr {[llength $lines] == 0}] "[llength $lines] lines [lrange $lines 0 5]"

# Every input but the asynchronous resets has a delay
check_setup -verbose -no_input_delay > $report.input_check
set file [open $report.input_check]
set missing {}
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match *Warning* $name]} continue
    if {$name ni {rst_n apb_rst_n}} {
        lappend missing $name
    }
}
close $file
verdict input_delays [expr {[llength $missing] == 0}] "inputs without a delay: [lrange $missing 0 5]"

# Macros fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set faults {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "[$inst getName] not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "[$inst getName] off the grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] outside the core"
    }
}
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            lappend faults "[$a getName] overlaps [$b getName]"
        }
    }
}
verdict macro_placement [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 3]"

# Every supply pin on its net, and each net's grid in one piece
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $open] == 0}] "[llength $open] supply pins off their net [lrange $open 0 3]"
# Cells sit on their rails only once they are legalized
set floorplanning [expr {$::env(IMA_STAGE) eq "global" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    set fault [catch {check_power_grid -net $net -error_file $report.$net.grid {*}$floorplanning} message]
    verdict grid_$net [expr {!$fault}] [expr {$fault ? "$message, see $report.$net.grid" : "connected"}]
}

puts "$failures failed"
if {$failures > 0} {
    exit 1
}

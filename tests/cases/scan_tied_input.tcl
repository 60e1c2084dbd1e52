# One SCD pin in the middle of chain 3 tied low

set block [ord::get_db_block]
set position 1000

# Find the SCD pin that a net reaches through buffers and inverter pairs
proc scan_load {net {inverted 0}} {
    foreach iterm [$net getITerms] {
        if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set found [scan_load [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            set found [scan_load [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } else {
            continue
        }
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

# Walk the chain from its scan input
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step <= $position} {incr step} {
    set pin [scan_load $net]
    if {$pin eq ""} {
        error "chain 3 ends after $step flip-flops"
    }
    set net [[[$pin getInst] findITerm Q] getNet]
}

# Drive the pin from a new tie cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_tie]
set tie_net [odb::dbNet_create $block case_scan_tie_net]
[$tie findITerm L_LO] connect $tie_net
$pin disconnect
$pin connect $tie_net
puts "case: SCD of [[$pin getInst] getName], at position $position of chain 3, tied low"

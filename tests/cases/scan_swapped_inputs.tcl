# Scan inputs of chains 2 and 5 swapped

set block [ord::get_db_block]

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

# Cross the first flip-flops over
set pin_a [scan_load [[$block findBTerm "scan_in\[2\]"] getNet]]
set pin_b [scan_load [[$block findBTerm "scan_in\[5\]"] getNet]]
if {$pin_a eq "" || $pin_b eq ""} {
    error "no SCD pin behind scan_in\[2\] or scan_in\[5\]"
}
set net_a [$pin_a getNet]
set net_b [$pin_b getNet]
$pin_a disconnect
$pin_b disconnect
$pin_a connect $net_b
$pin_b connect $net_a
puts "case: SCD of [[$pin_a getInst] getName] on [$net_b getName], SCD of [[$pin_b getInst] getName] on [$net_a getName]"

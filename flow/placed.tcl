# Port buffers and supply pins of the placed design

# Find the buffers that stand between the ports and the logic. The repairs
# during placement can take out a port's buffer (us_in_valid in run r13), so
# an input that reaches logic directly gets a new one at its pin.
set block [ord::get_db_block]
set port_buffers {}
set added 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    set name [$term getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk apb_clk}} {
        continue
    }
    set loads {}
    set driver ""
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {![string match CORE* [$master getType]] || [$master getName] eq "sg13g2_antennanp"} {
            continue
        }
        if {[$pin isOutputSignal]} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }

    # Inputs: every load must be the port's buffer
    if {[$term getIoType] eq "INPUT"} {
        set direct {}
        foreach pin $loads {
            if {![string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
                lappend direct $pin
            }
        }
        if {[llength $direct] > 0} {
            set box [$term getBBox]
            set micron [$block getDefUnits]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
                -location [list $x $y] -buffer_name port_buffer]
            puts "placed: $name reached logic directly, buffered by [get_full_name $buffer]"
            incr added
        }
        foreach pin [$net getITerms] {
            if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
                lappend port_buffers [$pin getInst]
            }
        }
        continue
    }

    # Outputs: the driver must be a buffer. A scan output that repair left on
    # its chain's last flip-flop (scan_out[6] in run r15) gets one at its pin.
    if {$driver eq ""} {
        error "placed: output $name has no driver"
    }
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set box [$term getBBox]
        set micron [$block getDefUnits]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_ports $name] \
            -location [list $x $y] -buffer_name port_buffer]
        puts "placed: output $name was driven by [[$driver getInst] getName], buffered by [get_full_name $buffer]"
        incr added
        lappend port_buffers [$block findInst [get_full_name $buffer]]
        continue
    }
    lappend port_buffers [$driver getInst]
}

# Legalize new buffers, and keep every port buffer through later repairs
if {$added > 0} {
    detailed_placement
}
foreach inst $port_buffers {
    $inst setDoNotTouch true
}
puts "placed: $added port buffers added, [llength $port_buffers] port buffers kept"

# Join the supply pins of the buffers that placement added
global_connect

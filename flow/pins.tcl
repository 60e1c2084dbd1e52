# Pin placement of Dundalk-IMA

source $::env(IMA_FLOW_DIR)/geometry.tcl

# Spread one edge's pins evenly around a centre
proc place_edge {side layer names centre pitch} {
    upvar die_width die_width die_height die_height
    set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        switch $side {
            west  { set location [list 0 $start] }
            east  { set location [list $die_width $start] }
            south { set location [list $start 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

# Expand buses, most significant bit first unless asked
proc bus {name width {order down}} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    if {$order eq "down"} {
        set bits [lreverse $bits]
    }
    return $bits
}

# Framer side on the west edge
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]
set framer [concat ds_in_valid ds_in_ready [bus ds_in_tag 4] [bus ds_in_data 8] \
    us_out_valid us_out_ready [bus us_out_tag 4] [bus us_out_data 8]]
place_edge west Metal3 $framer $channel_middle 7.56

# Modem side on the east edge
set modem [concat us_in_valid us_in_ready [bus us_in_tag 4] [bus us_in_data 8] \
    ds_out_valid ds_out_ready [bus ds_out_tag 4] [bus ds_out_data 8]]
place_edge east Metal3 $modem $channel_middle 7.56

# Test, clocks, resets and APB in the south gap
set south [concat [bus scan_in 8 up] [bus scan_out 8 up] scan_en scan_mode \
    rst_n clk apb_clk apb_rst_n \
    apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 12] \
    [bus apb_pwdata 32] [bus apb_prdata 32]]
place_edge south Metal2 $south [expr {($gap_left + $gap_right) / 2.0}] 3.84

# Check that every port has a place
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$port getName] has no place"
    }
}

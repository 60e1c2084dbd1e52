# Antenna diodes at the SRAMs

# The SRAM's abstract has no antenna figures, so neither the router nor the
# antenna check sees the gates behind its pins. Put a diode beside each SRAM
# input that logic drives and beside each gate that an SRAM output drives.
set block [ord::get_db_block]
set micron [$block getDefUnits]
set halo [expr {round(($::env(IMA_HALO) + 1) * $micron)}]
set inputs 0
set loads 0

proc add_diode {block name net x y} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::env(IMA_SRAM_CELL)} continue
    set outline [$sram getBBox]
    set north [expr {[$sram getOrient] eq "R0"}]
    set row_y [expr {$north ? [$outline yMin] - $halo - round(3.78 * $micron) : [$outline yMax] + $halo}]
    foreach pin [$sram getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

        # Protect an input unless a tie cell holds it
        if {[$pin isInputSignal]} {
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                incr inputs
                add_diode $block sram_antenna_in_$inputs $net [lindex [$pin getAvgXY] 1] $row_y
            }
            continue
        }

        # Protect each gate that an output drives
        foreach load [$net getITerms] {
            if {[$load getInst] eq $sram || ![$load isInputSignal]} continue
            incr loads
            lassign [[$load getInst] getLocation] x y
            add_diode $block sram_antenna_out_$loads $net $x $y
        }
    }
}
puts "SRAM antennas: $inputs diodes at SRAM inputs, $loads at gates that SRAM outputs drive"

# Legalize and join the diodes' supply pins
detailed_placement
global_connect
check_placement

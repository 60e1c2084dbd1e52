# Power grid of Dundalk-IMA

# Join the cells' and the SRAMs' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on Metal1, straps and pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -spacing 33.8

# Join rails and straps by stacks two cuts wide
# Stacks as wide as the 4 um strap close every vertical track under it on
# Metal2 to Metal4 at each rail, and global routing overflowed along the
# straps in the page table. Two cuts a layer carry the rail current easily.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Cross each SRAM's Metal4 supply pins with Metal5 straps.
# VDD! only reaches 38.8 um into the macro from its pin edge, so a pitch of
# 60 um from an offset of 5 um puts a VDD strap over it in both orientations.
define_pdn_grid -name sram -macro -cells $::env(IMA_SRAM_CELL) -voltage_domains CORE \
    -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 60.0 -offset 5.0 -spacing 26.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

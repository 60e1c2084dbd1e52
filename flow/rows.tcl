# Row cutting round the SRAMs and the keep-out

# Cut the rows back to the SRAM halos
cut_rows -halo_width_x $::env(IMA_HALO) -halo_width_y $::env(IMA_HALO)

# Shorten the rows that run into a placement blockage from the west
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$blocked yMax] || [$box yMax] <= [$blocked yMin]} continue
        if {[$box xMax] <= [$blocked xMin] || [$box xMin] >= [$blocked xMax]} continue
        if {[$box xMin] >= [$blocked xMin]} {
            error "row [$row getName] starts inside a blockage"
        }
        set site [$row getSite]
        set sites [expr {([$blocked xMin] - [$box xMin]) / [$site getWidth]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

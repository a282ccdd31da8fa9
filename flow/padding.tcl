# conb_1 abutting some cells breaks npc.2, so it keeps one site clear on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# channel blockages
# the legalizer treats a partial blockage as a full one, which strands the cells
# that global placement put in the macro channels, so the channel blockages are
# made soft before each legalization
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setSoft
    }
}

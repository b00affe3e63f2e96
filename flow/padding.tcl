# Movable cells keep CELL_PAD_SITES free sites on each side for the router's pin access. Fixed cells
# (lane capture rows, trunk buffers, taps) are placed abutting by script and keep none.
set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
foreach fixed_inst [[ord::get_db_block] getInsts] {
    if {[$fixed_inst isFixed]} {
        dpl::set_padding_inst $fixed_inst 0 0
    }
}

# conb_1 beside some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

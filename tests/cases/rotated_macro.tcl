read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# u_sram_k0 turned back to R0 in the same place, so that its pins face west
set macro [$block findInst u_sram_k0/u_macro]
set box [$macro getBBox]
set left [$box xMin]
set bottom [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $left $bottom
$macro setPlacementStatus FIRM

write_db $::env(BAD_ODB)

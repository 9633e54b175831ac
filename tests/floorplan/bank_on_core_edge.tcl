# expect: keepouts
# Bank 1 pushed against the east edge of the core
set block [ord::get_db_block]
set bank [$block findInst u_map.u_bank1.u_macro]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation [expr { [[$block getCoreArea] xMax] - [[$bank getMaster] getWidth] }] $y

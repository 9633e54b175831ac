# expect: orientation
# Bank 2 of the upper map row left unflipped, so its dout1 edge faces away from the map channel
set bank [[ord::get_db_block] findInst u_map.u_bank2.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set tile [$block findInst u_tile1]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation $x [expr {$y + [$block getDbUnitsPerMicron] / 2}]
write_db $::env(FAULT_OUT)

# a copy of the placed tile with one pin moved to the east edge, which check_floorplan.tcl must refuse
source [file dirname [info script]]/load.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
place_pin -pin_name res_valid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 40.044] -pin_size {0.24 0.024} \
  -force_to_die_boundary
write_db $build/fault_pin.odb

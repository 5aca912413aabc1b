source [file dirname [info script]]/load.tcl
read_db $build/scan.odb
source $flow/stage_setup.tcl

# timing-driven global placement a few points above the target utilization
set density [dict get {tile 0.66 top 0.60} $level]
global_placement -timing_driven -routability_driven -density $density

# supplies of the cells that repair added
global_connect

write_db $build/global_place.odb

source [file dirname [info script]]/load.tcl
read_db $build/scan_stitch.odb
source $flow/stage_setup.tcl
estimate_parasitics -placement

# port buffers, slew and load repair, then setup repair on placement parasitics
buffer_ports
repair_design
repair_timing -setup -repair_tns 100

# legalize, then repair what legalization cost
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells that repair added
global_connect

write_db $build/place.odb

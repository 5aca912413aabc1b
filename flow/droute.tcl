source [file dirname [info script]]/load.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/droute_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas

write_db $build/droute.odb

source [file dirname [info script]]/load.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]

# a quarter of each routing layer kept back, as the kit's own setting
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_report_file $build/groute_congestion.rpt -verbose

# slew, setup and hold repair on global-route parasitics; moved cells get new routes
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 4 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
check_antennas

write_db $build/groute.odb

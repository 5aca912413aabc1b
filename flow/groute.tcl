source [file dirname [info script]]/load.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]

# Capacity kept back for the detailed router. The tile keeps a quarter of each layer, as the kit's own
# setting. At the top, horizontal routes over a bank or a tile have only M6, and a quarter kept back
# there overflowed 3,336 edges over the banks (top-route-b); pins crowd M2 and M3, while M6 and M7 carry
# long buses with few vias, so the top keeps more back low and little on M6 and M7.
set adjustments [dict get {
  tile {M2-M5 0.25}
  top {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.05 M7 0.05}
} $level]
foreach {layers adjustment} $adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_report_file $build/groute_congestion.rpt -verbose

estimate_parasitics -global_routing

# Slew, setup and hold repair on global-route parasitics, moved cells get new routes. The top's long
# crossbar nets came out of detailed routing up to 33% over the slew limit and 15% over the load limit
# (top-route-c), hence the margins there.
if {$level eq "top"} {
  repair_design -slew_margin 20 -cap_margin 20
} else {
  repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt
estimate_parasitics -global_routing
# Detailed routing moved the top's crossbar setup by up to 40 ps from what global routing read
# (top-route-f), so the top repairs setup here with a margin. Its hold keeps the small margin: each hold
# buffer is routed globally as it goes in, and at a 12 ps margin the top's hold repair had not ended
# after 85 minutes (top-route-g, 6,161 endpoints); the ECO stage repairs hold on the extracted route.
set setup_margin [dict get {tile 0 top 20} $level]
set hold_margin [dict get {tile 4 top 4} $level]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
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

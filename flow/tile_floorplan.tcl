source [file dirname [info script]]/load.tcl
foreach lef $lefs { read_lef $lef }
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the cells and the scan flops that replace the plain ones, with room for taps and placement repair
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set db [ord::get_db]
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {$flops * ([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / double($dbu * $dbu)}]
set growth 1.015
set utilization 0.58
set core_side [expr {sqrt(($cell_area + $scan_area) * $growth / $utilization)}]
puts [format "tile: %.0f um2 of cells, %d flops (+%.0f um2 of scan), core side %.2f um" \
  $cell_area $flops $scan_area $core_side]

# outline on the rail pitch, so that every placement of the tile keeps the top's rows in step
set pitch 0.54
set margin 1.08
set core_side [expr {round($core_side / $pitch) * $pitch}]
set side [expr {$core_side + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $platform/openRoad/make_tracks.tcl

# pins on the west edge near the north end, which faces the crossbar when the tile stands at R0;
# results, then operands and controls, clock and reset, then scan, from north to south on every third M4 track
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set order {}
foreach pattern {res_valid res_walk res_data* op_valid op_half op_query op_walk op_masked op_last op_pos*
                 op_data* cfg_temp* clk rst_n scan_en scan_in* scan_out*} {
  foreach port [lsearch -all -inline -glob $ports $pattern] {
    if {$port ni $order} { lappend order $port }
  }
}
if {[llength $order] != [llength [$block getBTerms]]} {
  error "tile pin order covers [llength $order] of [llength [$block getBTerms]] ports"
}
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {3 * $track_pitch}]
set first [expr {$track_offset + floor(($side - 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
set y $first
foreach port $order {
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}
puts [format "tile: %d pins from y %.3f to %.3f um on the west edge" [llength $order] $first [expr {$y + $pin_pitch}]]

# well taps, within the kit's 30 um of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/floorplan.odb

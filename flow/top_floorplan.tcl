source [file dirname [info script]]/load.tcl
foreach lef $lefs { read_lef $lef }
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]

# an L: the camera interface block owns the northeast quarter, so the die is a polygon around it
set side 388.8
set middle [expr {$side / 2}]
set margin 1.08
set inner [expr {$middle - $margin}]
set far [expr {$side - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side 0 $side $middle $middle $middle $middle $side 0 $side] \
  -core_area [list $margin $margin $far $margin $far $inner $inner $inner $inner $far $margin $far]
source $platform/openRoad/make_tracks.tcl

# no wire of this block enters the notch
set dbu [$block getDbUnitsPerMicron]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {int($middle * $dbu)}] [expr {int($middle * $dbu)}] [expr {int($side * $dbu)}] [expr {int($side * $dbu)}]
}

# macros by master
set banks {}
set tiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks [$inst getName] }
    smu_tile { lappend tiles [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
set tiles [lsort -dictionary $tiles]

# banks in one row along the south edge of the southwest quadrant: four pairs, each an MY bank and an
# R0 bank whose pin edges face one channel, pairs back to back. Every channel opens north into the top
# logic, so no bus crosses a bank on its way to the crossbar at the inner corner, and the only traffic
# over the banks runs upright on M5 and M7.
set bank_width 16.72
set bank_height 84.0
set pin_channel 16.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set bank_y [expr {2 * $margin}]
foreach pair {0 1 2 3} {
  set left [expr {2 * $margin + (3 - $pair) * $pair_width}]
  place_macro -macro_name [lindex $banks $pair] -location [list $left $bank_y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {$pair + 4}]] -location [list [expr {$left + $bank_width + $pin_channel}] $bank_y] -orientation R0
}

# tiles 2 by 2 toward the inner corner: R180 in the northwest with pins east near the south end,
# R0 in the southeast with pins west near the north end; channels under 12 um after snapping to the rows
set tile [expr {[[[$block findInst [lindex $tiles 0]] getMaster] getWidth] / double($dbu)}]
set channel 11.8
set notch_margin 8.0
set corner_gap 8.0
set east_x [expr {$middle - $notch_margin - $tile}]
set south_y [expr {$middle + $corner_gap}]
set west_x [expr {$middle + $corner_gap}]
set north_y [expr {$middle - $corner_gap - $tile}]
set places [list \
  $east_x $south_y R180 \
  $east_x [expr {$south_y + $tile + $channel}] R180 \
  [expr {$east_x - $tile - $channel}] $south_y R180 \
  [expr {$east_x - $tile - $channel}] [expr {$south_y + $tile + $channel}] R180 \
  $west_x $north_y R0 \
  [expr {$west_x + $tile + $channel}] $north_y R0 \
  $west_x [expr {$north_y - $tile - $channel}] R0 \
  [expr {$west_x + $tile + $channel}] [expr {$north_y - $tile - $channel}] R0]
foreach name $tiles {x y orient} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# pins: streams on the west edge above the bank row, map first as it feeds the banks; the clock in the gap
# between the bank row and the southeast tiles, nearest the middle of the L; matches, APB, reset and scan on
# the south edge under the southeast tiles; none on the notch edges
proc place_group {patterns layer edge from to} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lsearch -all -inline -glob [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }] $pattern]]
  }
  set step [expr {double($to - $from) / max(1, [llength $ports] - 1)}]
  set along $from
  foreach port $ports {
    set location [expr {$edge eq "west" ? [list 0 $along] : [list $along 0]}]
    set size [expr {$edge eq "west" ? {0.24 0.024} : {0.024 0.24}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}
# the bank row takes the west edge up to its top and the south edge up to its east end
set row_top [expr {$bank_y + $bank_height}]
set row_end [expr {2 * $margin + 4 * $pair_width}]
place_group {map_*} M4 west [expr {$row_top + 6}] [expr {$middle - 6}]
place_group {kp_*} M4 west [expr {$middle + 4}] [expr {$middle + 106}]
place_group {clk} M5 south [expr {($row_end + $west_x) / 2}] [expr {($row_end + $west_x) / 2}]
place_group {rst_n} M5 south [expr {$west_x + 4}] [expr {$west_x + 4}]
place_group {match_*} M5 south [expr {$west_x + 10}] [expr {$west_x + 46}]
place_group {pclk presetn apb_*} M5 south [expr {$west_x + 50}] [expr {$west_x + 74}]
place_group {scan_*} M5 south [expr {$west_x + 84}] [expr {$west_x + 118}]

# well taps, with rows cut 2 um around every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $build/floorplan.odb

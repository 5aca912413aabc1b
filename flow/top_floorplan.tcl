source [file dirname [info script]]/load.tcl
foreach lef $lefs { read_lef $lef }
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]

# an L: the camera interface block owns the northeast quarter, so the die is a polygon around it
set side 360.72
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

# banks in four pairs around the crossbar at the inner corner: each pair an MY bank and an R0 bank whose
# pin edges face one channel, two pairs west of the crossbar and two south of it
set bank_width 16.72
set bank_height 84.0
set pin_channel 20.0
set pair_gap 5.0
set crossbar_width 50.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set upper_y [expr {$middle - 2.0 - $bank_height}]
set lower_y [expr {$upper_y - 8.0 - $bank_height}]
set pair_right [list \
  [expr {$middle - $crossbar_width}] \
  [expr {$middle - $crossbar_width - $pair_width - $pair_gap}] \
  [expr {$middle - 2.0}] \
  [expr {$middle - 2.0 - $pair_width - $pair_gap}]]
set pair_y [list $upper_y $upper_y $lower_y $lower_y]
foreach pair {0 1 2 3} right $pair_right y $pair_y {
  set left [expr {$right - $pair_width}]
  place_macro -macro_name [lindex $banks $pair] -location [list $left $y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {$pair + 4}]] -location [list [expr {$right - $bank_width}] $y] -orientation R0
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

# pins: streams on the west edge beside their input registers, matches and APB on the south edge near the
# merge, clock and reset at the middle of the south leg, scan east of them; none on the notch edges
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
place_group {kp_*} M4 west 4 92
place_group {map_*} M4 west 96 178
place_group {match_*} M5 south 4 40
place_group {pclk presetn apb_*} M5 south 42 66
place_group {clk} M5 south [expr {$middle + 1}] [expr {$middle + 1}]
place_group {rst_n} M5 south [expr {$middle + 2}] [expr {$middle + 2}]
place_group {scan_*} M5 south [expr {$middle + 6}] [expr {$middle + 40}]

# well taps, with rows cut 2 um around every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $build/floorplan.odb

# Not in the build: the top's hold stage (flow/eco_hold.tcl) makes this move before its own route. It runs
# as the top's clock pin stage in the flow of bac1ac6 (make top-final at that commit).
# Clock pin stage of the top, between the patch and the swap: sign-off holds every register clock pin to
# 60 ps of slew at TT, a corner that the flow does not load, and no earlier stage checks the clock pins
# once the ECO stage has balanced the groups on the route. The release build's patch.odb left one pin
# over: u_cfg_sync/pending[20]$_DFF_P_/CLK at 71.1 ps at TT (75.2 ps at SS), the far end of a leaf whose
# ten registers span 48 um above its driver. A leaf driver with a register clock pin over 55 ps at
# either corner moves to the middle of its registers, and only its input and output nets are routed
# again; every other cell and wire stands.
source [file dirname [info script]]/load.tcl
read_db $build/patch.odb
set block [ord::get_db_block]
set limit 55.0

# extracted parasitics and the function constraints, as in the ECO stage
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]
exec env FLOW_LEVEL=$level FLOW_EXTRACT_DB=patch openroad -no_init -threads 4 -exit $flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $build/patch.spef }
read_sdc $root/constraints/${design}_func.sdc
free_scan_en
set_propagated_clock [all_clocks]

# register clock pins over the limit, and the leaf drivers of their nets
proc clock_pins {label} {
  global limit
  set over [dict create]
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value > $slew} { set slew $value }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        dict lappend over [$driver getName] [format "%s %.1f" [get_full_name $pin] $slew]
      }
    }
  }
  puts [format "clocks: %s, worst register clock pin %s at %.1f ps, %d leaf drivers with pins over %.0f ps" \
    $label $worst_pin $worst [dict size $over] $limit]
  dict for {driver pins} $over {
    puts "clocks: $label, $driver drives [join $pins {, }]"
  }
  return $over
}

set over [clock_pins patch.odb]
puts [format "clocks: patch.odb, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
if {![dict size $over]} {
  puts "clocks: nothing to move"
  file copy -force $build/patch.odb $build/clocks.odb
  file mtime $build/clocks.odb [clock seconds]
  exit
}

# The driver goes to the middle of its registers' outline, so that its farthest register is about half as
# far as before; detailed placement legalizes it with every other cell locked.
global_route -start_incremental
set moved [list]
dict for {name pins} $over {
  set driver [$block findInst $name]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set output [$driver findITerm Y]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set from [$driver getLocation]
  $driver setLocation [expr {int(($x0 + $x1) / 2)}] [expr {int(($y0 + $y1) / 2)}]
  $driver setPlacementStatus PLACED
  lappend moved $driver
  puts "clocks: $name from $from to [$driver getLocation] before legalization, registers within $x0 $y0 $x1 $y1"
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0 || [$inst isFixed]} continue
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# the moved drivers' nets lose their wires and are routed again
set released 0
foreach driver $moved {
  puts "clocks: [$driver getName] legalized at [$driver getLocation]"
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "clocks: [llength $moved] leaf drivers moved, $released nets to be routed again"
global_connect
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/clocks_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
set file [open $build/clocks_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "clocks: $violations routing violations left"
write_db $build/clocks.odb

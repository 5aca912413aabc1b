source [file dirname [info script]]/load.tcl
set source $::env(FLOW_ECO_SOURCE)
set round $::env(FLOW_ECO_ROUND)
read_db $build/$source.odb
set block [ord::get_db_block]

# parasitics of the routed wires from a session of their own, then the constraints once more, so that
# the port budgets count from the extracted tree
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]
exec env FLOW_LEVEL=$level FLOW_EXTRACT_DB=$source openroad -no_init -threads 4 -exit $flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $build/$source.spef }
read_sdc $root/constraints/${design}_func.sdc
free_scan_en
set_propagated_clock [all_clocks]

# where every cell stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The router keeps its state only within a session, so the tile's routed nets get their guides again
# before the incremental round. At the top, a new global route left nets that the rebuffering could not
# follow (RSZ-0074), and rebuffering without one crashed in the router, so the top starts the incremental
# round on the guides in its database, ahead of the clock edits, and repairs by sizing, with load
# splitting and cloning left out.
if {$level eq "top"} {
  global_route -start_incremental
}

# The top's clock groups are balanced once more on the extracted route, in the first round only, with
# the groups and target of the tree stage: groups more than 10 ps early get the buffers that their
# distance asks for, at 15 ps a buffer, and late tiles lose theirs. The estimates that the tree is built
# on put the top's registers 35 ps late, with 18 to 47 ps between the 5th and 95th percentile of the
# error, and the tiles' clock pins 26 to 50 ps late (top-route-f), so only the route shows which groups
# are early.
set clock_changes 0
if {$level eq "top" && $round == 1} {

  # A clock driver whose loads read more than 240 ps of slew at either corner, or a leaf whose register
  # clock pins read more than 55 ps, takes the next size up; its wire stays as routed, so the timer
  # reads the new delays on the extracted parasitics before the groups are balanced below. On
  # top-route-f two leaf inputs read 325.7 ps against 320, and three registers 72.0 ps at TT against 60.
  set sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { set registers 1 }
      set pin [get_pins -quiet [$iterm getName /]]
      if {![llength $pin]} continue
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
      }
    }
    if {$driver eq ""} continue
    set index [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    if {$worst <= ($registers ? 55.0 : 240.0)} continue
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
    puts [format "eco: round %d, %s on %s at %.1f ps of slew, now %s" $round [$driver getName] [$net getName] $worst [lindex $sizes [expr {$index + 1}]]]
    incr upsized
  }

  set ::balance_measure 1
  source $flow/clock_balance.tcl
  set tile_nets [dict create]
  foreach tile [get_cells u_tile*] {
    dict set tile_nets [get_full_name $tile] [[[sta::sta_to_db_inst $tile] findITerm clk] getNet]
  }
  set step 15.0
  set late_tiles {}
  dict for {key mean} $balance_means {
    if {[string match tile:* $key] && $mean > $balance_target + $step / 2} {
      lappend late_tiles [[[sta::sta_to_db_pin [lindex [dict get $balance_groups $key] 0]] getInst] getName]
    }
  }
  set inserted 0
  set removed 0
  dict for {key mean} $balance_means {
    set input [lindex [dict get $balance_groups $key] 0]
    set inst [[sta::sta_to_db_pin $input] getInst]
    if {$mean < $balance_target - 10.0} {
      set count [expr {int(round(($balance_target - $mean) / $step))}]
      for {set i 0} {$i < $count} {incr i} {
        balance_insert $input
      }
      incr inserted $count
    } elseif {[lsearch -exact $late_tiles [$inst getName]] >= 0 && [lsearch -exact $balance_unpadded [$inst getName]] < 0} {
      incr removed [balance_unpad $input [expr {int(round(($mean - $balance_target) / $step))}] $late_tiles]
    }
  }

  # a tile whose branch lost a buffer hangs on the net above it, whose wire no longer reaches its pin
  dict for {tile net} $tile_nets {
    set now [[[sta::sta_to_db_inst [get_cells $tile]] findITerm clk] getNet]
    if {$now ne $net && [$now getWire] ne "NULL"} { odb::dbWire_destroy [$now getWire] }
  }
  set clock_changes [expr {$upsized + $inserted + $removed}]
  puts "eco: round $round, clock balance on the route: $upsized drivers upsized, $inserted delay buffers added, $removed removed"
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [regexp -all -line {VIOLATED} $electrical]
puts [format "eco: round %d, routed setup WNS %.1f ps, hold WNS %.1f ps, %d slew, load or fanout misses" $round $setup $hold $electrical]
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $clock_changes == 0} {
  puts "eco: nothing to repair"
  write_db $build/eco.odb
  exit
}
# The last round routes nothing. A setup miss there is met, where it can be, by putting the LVT cells of
# its paths on their SLVT twins, which have the same outline and pins, so the wires stand as routed.
# Clock tree cells and registers keep their masters.
if {$::env(FLOW_ECO_LAST)} {
  set swapped 0
  for {set pass 1} {$pass <= 5 && [sta::worst_slack -max] < 0} {incr pass} {
    set count 0
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        if {[catch {[sta::sta_to_db_pin $pin] getInst} inst] || $inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG)} $master] || [regexp {^(clkbuf|clkbal|clkload|delaybuf)} [$inst getName]]} continue
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} continue
        $inst swapMaster $twin_master
        incr count
      }
    }
    incr swapped $count
    puts [format "eco: round %d, in-place pass %d put %d cells on SLVT, setup WNS %.1f ps" $round $pass $count [sta::worst_slack -max]]
    if {!$count} break
  }
  puts [format "eco: last round, setup WNS %.1f ps, hold WNS %.1f ps after %d SLVT swaps; the misses that remain stand" \
    [sta::worst_slack -max] [sta::worst_slack -min] $swapped]
  write_db $build/eco.odb
  exit
}

# A whole route again moved the top's slack by up to 20 ps (top-route-f), so its first repair takes
# margins that the later ones do not need.
set setup_margin [expr {$level eq "top" && $round == 1 ? 15 : 3}]
set hold_margin [expr {$level eq "top" && $round == 1 ? 8 : 3}]
if {$level eq "top"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap
} else {
  global_route -allow_congestion
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# only new and changed cells move in legalization: a resized cell stays free, since a wider master in
# place overlaps its neighbours (top-route-f: two cells, found by the finish stage's check_placement)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# nets of new, resized or moved cells lose their wires and are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "eco: round $round, $changed cells new, resized or moved"
if {$changed == 0} {
  puts "eco: the repair changed no cell, the misses above stand"
  file copy -force $build/$source.odb $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
  exit
}

global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
write_db $build/eco_placed.odb

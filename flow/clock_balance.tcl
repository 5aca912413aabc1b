# Latency balancing of the top's built tree at SS, sourced with clocks propagated by cts.tcl on placement
# estimates and by groute.tcl on global routes, each of which gives balance_estimate.
#
# The tree builder leaves the top's register arrivals spread over about 116 ps at SS (top-route-b): sinks
# near the clock pin arrive early and those in the far corners late, and the tiles' registers sit early
# behind their own trees. Skew through the hierarchy is held to 100 ps, so each group of clock pins of clk
# that arrives early, the sinks of one driving buffer or one tile's clock pin, gets delay buffers right
# ahead of its driver until its mean arrival lies within half a step of the target. Only the buffers that
# drive sinks get them, so that no delay is counted twice. A group that arrives late loses the delay
# buffers that an earlier pass put ahead of it, since the placement estimate of clock wire is short of
# the routed one (tile registers 533 to 609 ps against top registers 370 to 524 ps at SS, top-route-c).
#
# A tile's clock pin counts with the tile's own insertion delay, the mean of the clock-tree path arcs of
# its SS view, so that the tile's registers and not its pin are balanced.

set balance_buffer BUFx4f_ASAP7_75t_L
if {$balance_buffer ni $clock_buffers} {
  error "the balance buffer $balance_buffer is not a clock buffer, for which the tile's views bound the clock pin"
}
set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]

# the tile's insertion at SS, from its timing view
proc balance_tile_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib has no $type arc"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set balance_tile_insertion [balance_tile_insertion $root/build/flow/tile/smu_tile_ss.lib]
puts [format "clock balance: tile insertion %.1f ps at SS" $balance_tile_insertion]

proc balance_on_clk {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_full_name $clock] eq "clk"} { return 1 }
  }
  return 0
}

# sinks of clk by the pin that drives them: {driver {input pin of the driver} {{sink offset} ...}}
set balance_mixed [dict create]
proc balance_groups {} {
  set groups [dict create]
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(DFF|SDF)} $ref]} { lappend sinks [list $pin 0.0] }
  }
  foreach pin [get_pins -hierarchical */clk] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "fakeram_256x128"} { lappend sinks [list $pin 0.0] }
  }
  foreach entry $sinks {
    set pin [lindex $entry 0]
    if {![balance_on_clk $pin]} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    # clock buffers have one input; a clock gate's clock input is CLK
    set input [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]}]
    if {[llength $input] != 1} continue
    # a driver that also feeds clock buffers or gates would delay their groups too
    set key [get_full_name $driver]
    if {[dict exists $::balance_mixed $key]} continue
    set mixed 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[regexp {^(DFF|SDF|fakeram)} [get_property $load_cell ref_name]]} continue
      # the tree builder's dummy loads drive nothing
      foreach output [[sta::sta_to_db_inst $load_cell] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set mixed 1 }
      }
    }
    if {$mixed} {
      dict set ::balance_mixed $key 1
      continue
    }
    if {![dict exists $groups $key]} {
      dict set groups $key [list $input {}]
    }
    set members [lindex [dict get $groups $key] 1]
    lappend members $entry
    dict set groups $key [list $input $members]
  }
  # each tile's clock pin on its own, ahead of its tree
  foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "smu_tile"} continue
    dict set groups "tile:[get_full_name $pin]" [list $pin [list [list $pin $::balance_tile_insertion]]]
  }
  return $groups
}

proc balance_mean {members} {
  set sum 0.0
  set count 0
  foreach member $members {
    lassign $member pin offset
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival + $offset}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc balance_means {groups} {
  set means [dict create]
  dict for {key group} $groups {
    set mean [balance_mean [lindex $group 1]]
    if {$mean ne ""} { dict set means $key $mean }
  }
  return $means
}

proc balance_summary {means label} {
  set values [lsort -real [dict values $means]]
  set count [llength $values]
  puts [format "clock balance %s: %d groups, mean arrival %.1f to %.1f ps at SS, 5th to 95th percentile %.1f to %.1f ps" \
    $label $count [lindex $values 0] [lindex $values end] \
    [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count * 19 / 20}]]]
  set tiles {}
  dict for {key mean} $means {
    if {[regexp {^tile:(u_tile\d+)/} $key -> tile]} { lappend tiles [format "%s %.1f" $tile $mean] }
  }
  puts "clock balance $label: tile registers at [join [lsort $tiles] {, }] ps"
}

# one delay buffer right ahead of an input pin, at the pin, made in the database; the timer follows
set balance_master [[ord::get_db] findMaster $balance_buffer]
# names go on from those of an earlier pass
set balance_count 0
foreach inst [$balance_block getInsts] {
  if {[regexp {^clkbal_(\d+)$} [$inst getName] -> index] && $index >= $balance_count} { set balance_count [expr {$index + 1}] }
}
proc balance_insert {input} {
  set iterm [sta::sta_to_db_pin $input]
  set feed [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "[get_full_name $input] has no pin shape" }
  set name clkbal_$::balance_count
  set buffer [odb::dbInst_create $::balance_block $::balance_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::balance_block ${name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  incr ::balance_count
}

# the delay buffer right ahead of an input pin, if there is one, taken out
proc balance_remove {input} {
  set iterm [sta::sta_to_db_pin $input]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq "" || ![string match clkbal_* [$driver getName]] || [llength [$net getITerms]] != 2} { return 0 }
  set feed [[$driver findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $iterm connect $feed
  return 1
}

# A driver takes another load only below the fanout and input capacitance that the tree builder gives
# its buffers. Without the limit, top-route-f put 13 loads and 71 fF on clkbuf_6_33__f_clk_regs, whose
# two leaf inputs then read 325.7 ps of slew at SS against 320.
set balance_max_fanout 10
set balance_max_load 40.0
set balance_pin_loads [dict create]
proc balance_has_room {net} {
  set loads 0
  set load 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::balance_pin_loads $key]} {
      set lib_pins [get_lib_pins -quiet */$key]
      dict set ::balance_pin_loads $key [expr {[llength $lib_pins] ? [get_property [lindex $lib_pins 0] capacitance] : 0.0}]
    }
    set load [expr {$load + [dict get $::balance_pin_loads $key]}]
  }
  return [expr {$loads < $::balance_max_fanout && $load < $::balance_max_load}]
}

# A leaf that arrives well after the target moves up its own tree. The tree builder can send a branch
# away and back: in top-route-e thirteen leaves near (250, 110) um hung from a buffer at (246, 32) um
# and arrived up to 60 ps after the target. Such a leaf takes its clock from the nearest buffer of its
# own tree and level names that arrives at least 20 ps ahead of what the leaf needs, and the rounds
# below then pad it like any early group.
proc balance_reparent {groups means target} {
  set moved 0
  dict for {key mean} $means {
    if {$mean <= $target + 15.0} continue
    set input [lindex [dict get $groups $key] 0]
    set leaf [[sta::sta_to_db_pin $input] getInst]
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> suffix]} continue
    set feed [[$leaf findITerm A] getNet]
    set root [tree_root $feed]
    set need [expr {[get_property $input arrival_max_rise] - ($mean - $target) - 20.0}]
    lassign [$leaf getLocation] leaf_x leaf_y
    set best ""
    set best_distance 0
    foreach buffer [$::balance_block getInsts] {
      set name [$buffer getName]
      if {![string match clkbuf_*_$suffix $name] || [string match clkbuf_leaf_* $name]} continue
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL" || $net eq $feed || [tree_root $net] ne $root} continue
      if {![balance_has_room $net]} continue
      set arrival [get_property [get_pins $name/Y] arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival > $need} continue
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [[$best findITerm Y] getNet]
    puts [format "clock balance: %s at %.1f ps moved to %s, %.1f um away" [$leaf getName] $mean [$best getName] [expr {$best_distance / double($::balance_dbu)}]]
    lappend ::balance_moves [list $key $leaf $feed $mean]
    incr moved
  }
  return $moved
}

# A tile that arrives late loses delay buffers on its own branch, from its clock pin upwards, as long as
# every load of such a buffer is a tile clock pin that is late as well. The tree builder pads the tiles'
# macro tree against the register tree with its own delay buffers, and the first balance round had put
# more ahead of them on the shorter insertion that the tile's view then gave (top-route-f: tile
# registers at 475.1 to 546.3 ps against top registers at 426.1 to 540.6 ps at SS in flat timing).
proc balance_only_late_tiles {net late} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "smu_tile"} {
      if {[lsearch -exact $late [$inst getName]] < 0} { return 0 }
      continue
    }
    if {![regexp {^BUF} $master]} { return 0 }
    set below [[$inst findITerm Y] getNet]
    if {$below eq "NULL" || ![balance_only_late_tiles $below $late]} { return 0 }
  }
  return 1
}
proc balance_tiles_below {net} {
  set tiles {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "smu_tile"} {
      lappend tiles [$inst getName]
    } elseif {[set below [[$inst findITerm Y] getNet]] ne "NULL"} {
      lappend tiles {*}[balance_tiles_below $below]
    }
  }
  return $tiles
}
# tiles whose branch lost a buffer in this round, so that a shared buffer counts once
set balance_unpadded {}
proc balance_unpad {input count late} {
  set removed 0
  set net [[sta::sta_to_db_pin $input] getNet]
  while {$removed < $count} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || ![balance_only_late_tiles $net $late]} { break }
    set feed [[$driver findITerm A] getNet]
    if {![regexp {^(clkbal_\d+|delaybuf_\d+_clk)$} [$driver getName]]} {
      set net $feed
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} { lappend loads $other }
    }
    lappend ::balance_unpadded {*}[balance_tiles_below $net]
    foreach load $loads {
      $load disconnect
      $load connect $feed
    }
    puts "clock balance: [$driver getName] taken out ahead of late tiles"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $feed
    incr removed
  }
  return $removed
}

# The target is the 95th percentile of the groups' mean arrivals: the few later groups, in the corners
# farthest from the clock pin, bound the spread from above. Two rounds: the first assumes 20 ps a buffer
# and rounds to the nearest step, the second adds whole steps of what the first one measured, staying
# below the target.
set balance_groups [balance_groups]
set balance_means [balance_means $balance_groups]
balance_summary $balance_means before
if {[info exists ::balance_report]} {
  set file [open $::balance_report w]
  foreach {key mean} [lsort -real -stride 2 -index 1 $balance_means] {
    set driver [lindex [dict get $balance_groups $key] 0]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    puts $file [format "%s\t%.1f\t%d\t%.1f\t%.1f" $key $mean [llength [lindex [dict get $balance_groups $key] 1]] [expr {$x / double($balance_dbu)}] [expr {$y / double($balance_dbu)}]]
  }
  close $file
  return
}
set values [lsort -real [dict values $balance_means]]
set balance_target [lindex $values [expr {[llength $values] * 19 / 20}]]
puts [format "clock balance: target %.1f ps at SS" $balance_target]

# the ECO stage takes the groups and the target and balances on the extracted route itself
if {[info exists ::balance_measure]} { return }

# A move stands only if its leaf now arrives at least 5 ps earlier and its new driver's loads stay
# under 240 ps of slew. In top-route-h one moved leaf arrived 25 ps later than before, and a driver that
# took moved leaves read 332 ps of slew at SS on the estimates.
set balance_moves {}
if {[balance_reparent $balance_groups $balance_means $balance_target]} {
  balance_estimate
  set balance_means [balance_means $balance_groups]
  set undone 0
  foreach move $balance_moves {
    lassign $move key leaf feed before
    set net [[$leaf findITerm A] getNet]
    if {[dict exists $balance_means $key] && [dict get $balance_means $key] <= $before - 5.0 && [leaf_slew $net] <= 240.0} continue
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $feed
    puts [format "clock balance: %s back on its own driver (%.1f ps before the move)" [$leaf getName] $before]
    incr undone
  }
  if {$undone} {
    balance_estimate
    set balance_means [balance_means $balance_groups]
  }
  balance_summary $balance_means "after moving late leaves"
}
set step 20.0
set added [dict create]
foreach round {1 2} {
  set inserted 0
  set removed 0
  set moved [dict create]
  set late_tiles {}
  dict for {key mean} $balance_means {
    if {[string match tile:* $key] && $mean > $balance_target + $step / 2} {
      lappend late_tiles [[[sta::sta_to_db_pin [lindex [dict get $balance_groups $key] 0]] getInst] getName]
    }
  }
  dict for {key mean} $balance_means {
    # the first round rounds to the nearest step, the second stays below the target
    set count [expr {int(floor(($balance_target - $mean) / $step + ($round == 1 ? 0.5 : 0.0)))}]
    set input [lindex [dict get $balance_groups $key] 0]
    if {$count > 0} {
      for {set i 0} {$i < $count} {incr i} {
        balance_insert $input
      }
      dict incr added $key $count
      dict set moved $key $count
      incr inserted $count
    } elseif {$count < 0 && $round == 1} {
      set taken 0
      if {[string match tile:* $key]} {
        if {[lsearch -exact $::balance_unpadded [[[sta::sta_to_db_pin $input] getInst] getName]] >= 0} continue
        set taken [balance_unpad $input [expr {-$count}] $late_tiles]
      }
      while {$taken < -$count && [balance_remove $input]} {
        incr taken
      }
      if {$taken} { dict set moved $key -$taken }
      incr removed $taken
    }
  }
  puts "clock balance round $round: $inserted delay buffers added, $removed removed"
  balance_estimate
  set previous $balance_means
  set balance_means [balance_means $balance_groups]
  balance_summary $balance_means "after round $round"
  # the step that the buffers gave, from the groups that changed in this round
  set gained 0.0
  set buffers 0
  dict for {key count} $moved {
    if {![dict exists $previous $key] || ![dict exists $balance_means $key]} continue
    set gained [expr {$gained + abs([dict get $balance_means $key] - [dict get $previous $key])}]
    incr buffers [expr {abs($count)}]
  }
  if {$buffers} {
    set step [expr {max(5.0, $gained / $buffers)}]
  }
  puts [format "clock balance round %d: %.1f ps a buffer" $round $step]
}
puts "clock balance: $balance_count delay buffers added in all, [dict size $balance_mixed] drivers of mixed loads left alone"
foreach {key mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $balance_means] 0 9] {
  puts [format "clock balance: late group %s %.1f ps" $key $mean]
}

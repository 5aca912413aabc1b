# Hold stage of the top, on the ECO stage's route, ahead of the legalization. Each pass reads the extracted
# route and makes every repair that the route asks for before one route of its changes:
# - a leaf clock driver with a register clock pin over 55 ps of slew at either corner moves to the middle
#   of its registers (sign-off holds register clock pins to 60 ps at TT, a corner that the flow does not load);
# - the driver of a slew, load or fanout miss, and the cells of paths within 3 ps of setup, go on their SLVT
#   twins, which have the same outline and pins, so their wires stand;
# - repair_design buffers what the twins leave, setup is sized where it misses;
# - hold buffers go in with 10 ps of margin where the path keeps 3 ps of setup, worst endpoints first.
# Only new, moved or resized cells are placed, and only their nets and those of the cells beside them are
# routed again; the next pass reads that route. The last pass routes nothing: it makes only the swaps in
# place, the SLVT twins above and, for a hold miss, LVT twins on the missing paths, and writes hold.odb with
# the misses that remain.
# Each route of an ECO at the top takes about as long as the whole route (35 to 70 minutes, most of it the
# router's passes over the whole die), so the repairs of the patch, clock pin and swap stages, which routed
# four times between them, are made here (flow/eco_patch.tcl, eco_clocks.tcl and eco_swap.tcl still serve
# the tile). Each pass runs in a session of its own, since the router peaks near 40 GB at the top; a pass
# that a run of this stage wrote on the same inputs is taken as it stands when the stage runs again.
set flow [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)

if {![info exists ::env(FLOW_HOLD_PASS)]} {
  set build [file dirname $flow]/build/flow/$level
  # three passes that may route and a last one that only reads and swaps in place
  set passes 4
  set file [open $build/hold.hash]
  set key [string trim [read $file]]
  close $file
  set done 0
  for {set pass 1} {$pass < $passes} {incr pass} {
    if {![file exists $build/hold_$pass.odb] || ![file exists $build/hold_$pass.key]} break
    set file [open $build/hold_$pass.key]
    set written [string trim [read $file]]
    close $file
    if {$written ne $key} break
    set done $pass
  }
  file delete -force $build/hold.odb
  foreach name [glob -nocomplain $build/hold_*] {
    if {[regexp {hold_(\d+)[._]} [file tail $name] -> number] && $number <= $done} continue
    file delete $name
  }
  set source [expr {$done ? "hold_$done" : "eco"}]
  for {set pass [expr {$done + 1}]} {$pass <= $passes} {incr pass} {
    puts "hold: pass $pass on $source.odb"
    # A route that stops with DRT-1231 (a pin without access point) runs again with the wires of that cell's
    # nets and of its neighbours' taken up too, up to three times.
    set release {}
    for {set attempt 1} {1} {incr attempt} {
      if {![catch {
        exec env FLOW_LEVEL=$level FLOW_HOLD_SOURCE=$source FLOW_HOLD_PASS=$pass FLOW_HOLD_LAST=[expr {$pass == $passes ? 1 : 0}] \
          FLOW_HOLD_RELEASE=[join $release " "] openroad -no_init -exit $flow/eco_hold.tcl > $build/hold_$pass.log 2>@1
      } message]} break
      set file [open $build/hold_$pass.log]
      set text [read $file]
      close $file
      if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error "hold: pass $pass stopped ($message), see $build/hold_$pass.log"
      }
      file rename -force $build/hold_$pass.log $build/hold_${pass}_attempt_$attempt.log
      set cell [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      puts "hold: pass $pass, attempt $attempt stopped with DRT-1231 at $pin; the wires of $cell's nets and its neighbours' go too"
      if {$cell ni $release} { lappend release $cell }
    }
    puts [exec grep {^hold:} $build/hold_$pass.log]
    if {[file exists $build/hold.odb]} {
      puts "hold: done after pass $pass"
      exit
    }
    if {![file exists $build/hold_$pass.odb]} { error "hold: pass $pass wrote neither hold.odb nor hold_$pass.odb" }
    set file [open $build/hold_$pass.key w]
    puts $file $key
    close $file
    set source hold_$pass
  }
  error "hold: no pass wrote hold.odb"
}

# one pass
source $flow/load.tcl
set source $::env(FLOW_HOLD_SOURCE)
set pass $::env(FLOW_HOLD_PASS)
read_db $build/$source.odb
set block [ord::get_db_block]

# extracted parasitics and the function constraints, as in the ECO stage
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]
exec env FLOW_LEVEL=$level FLOW_EXTRACT_DB=$source openroad -no_init -threads 4 -exit $flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $build/$source.spef }
read_sdc $root/constraints/${design}_func.sdc
free_scan_en
set_propagated_clock [all_clocks]

set clock_limit 55.0
set setup_margin 3.0

# the pins of slew, load and fanout misses
proc electrical_misses {} {
  with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $electrical] {
    lappend pins $name
  }
  return $pins
}

# register clock pins over the limit, by their leaf driver
proc clock_pins {} {
  global clock_limit worst_clock_pin
  set over [dict create]
  set worst_clock_pin {"" 0.0}
  foreach pin [all_registers -clock_pins] {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value > $slew} { set slew $value }
    }
    if {$slew > [lindex $worst_clock_pin 1]} { set worst_clock_pin [list [get_full_name $pin] $slew] }
    if {$slew <= $clock_limit} continue
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { dict lappend over [[$iterm getInst] getName] [format "%s %.1f" [get_full_name $pin] $slew] }
    }
  }
  return $over
}

proc hold_read {label} {
  global pass worst_clock_pin
  set count 0
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr count
  }
  set over [clock_pins]
  puts [format "hold: pass %d, %s setup WNS %.1f ps, hold WNS %.1f ps, %d hold endpoints below 0 ps, %d slew, load or fanout misses, worst register clock pin %s at %.1f ps" \
    $pass $label [sta::worst_slack -max] [sta::worst_slack -min] $count [llength [electrical_misses]] {*}$worst_clock_pin]
  return $over
}

# A cell goes on its SLVT twin, unless it is a clock gate, a register of a path within the margin, or a
# clock tree cell. A register that drives a miss does go: on the 45ee485 build u_bank0/sram_wdata[60]'s QN
# reached u_bank4's scan input 41 um away at 329.4 ps at SS, and 289.7 ps on SLVT.
proc slvt_twin {inst register_ok} {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master] || [regexp {^(clkbuf|clkbal|clkload|delaybuf)} [$inst getName]]} { return 0 }
  if {!$register_ok && [regexp {^(DFF|SDF)} $master]} { return 0 }
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} { return 0 }
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} { return 0 }
  $inst swapMaster $twin_master
  return 1
}

proc swap_in_place {} {
  global pass setup_margin
  set swapped 0
  foreach name [electrical_misses] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {[slvt_twin $inst 1]} {
        puts "hold: pass $pass, [$inst getName] on SLVT for $name"
        incr swapped
      }
    }
  }
  # The tiles' views read setup at their inputs up to 2.3 ps kinder than flat timing (make view-compare),
  # so paths within 3 ps of setup go on SLVT too.
  for {set round 1} {$round <= 5 && [sta::worst_slack -max] < $setup_margin} {incr round} {
    set count 0
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        if {[catch {[sta::sta_to_db_pin $pin] getInst} inst] || $inst eq "NULL"} continue
        incr count [slvt_twin $inst 0]
      }
    }
    incr swapped $count
    puts [format "hold: pass %d, round %d put %d cells of paths within %.1f ps on SLVT, setup WNS %.1f ps" $pass $round $count $setup_margin [sta::worst_slack -max]]
    if {!$count} break
  }
  return $swapped
}

set over [hold_read routed]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
dict for {driver pins} $over {
  puts "hold: pass $pass, $driver drives [join $pins {, }]"
}
if {[sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= 0 && ![llength [electrical_misses]] && ![dict size $over]} {
  puts "hold: nothing to repair"
  file copy -force $build/$source.odb $build/hold.odb
  file mtime $build/hold.odb [clock seconds]
  exit
}

# where every cell stands before the repair, and on which master; a cell on the SLVT twin of its master
# counts as unchanged, since its outline and pins are the same
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc unchanged {inst} {
  global before
  set name [$inst getName]
  if {![dict exists $before $name]} { return 0 }
  lassign [dict get $before $name] master x y
  if {[list $x $y] ne [$inst getLocation]} { return 0 }
  set now [[$inst getMaster] getName]
  return [expr {$now eq $master || $now eq [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]}]
}

# The last pass routes nothing, so a hold miss that it reads is met, where it can be, by putting the SLVT
# cells of the missing paths back on their LVT twins; the swaps are undone if they cost a setup miss or a
# slew, load or fanout miss.
proc hold_in_place {} {
  global pass
  set setup [sta::worst_slack -max]
  set electrical [llength [electrical_misses]]
  set swapped {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[catch {[sta::sta_to_db_pin $pin] getInst} inst] || $inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master] || [regexp {^(clkbuf|clkbal|clkload|delaybuf)} [$inst getName]]} continue
      if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} continue
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master eq "NULL"} continue
      $inst swapMaster $twin_master
      lappend swapped [list $inst $master]
    }
  }
  if {![llength $swapped]} { return 0 }
  if {[sta::worst_slack -max] < min(0.0, $setup) || [llength [electrical_misses]] > $electrical} {
    puts [format "hold: pass %d, %d cells of hold misses back on LVT cost setup (WNS %.1f ps) or a limit; undone" \
      $pass [llength $swapped] [sta::worst_slack -max]]
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    return 0
  }
  puts [format "hold: pass %d, %d cells of hold misses back on LVT, hold WNS %.1f ps" $pass [llength $swapped] [sta::worst_slack -min]]
  return [llength $swapped]
}

set swapped [swap_in_place]
if {$::env(FLOW_HOLD_LAST)} {
  set back [expr {[sta::worst_slack -min] < 0 ? [hold_in_place] : 0}]
  hold_read "last, after $swapped SLVT swaps and $back back on LVT,"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  puts "hold: last pass, the misses above stand"
  if {$swapped || $back} {
    write_db $build/hold.odb
  } else {
    file copy -force $build/$source.odb $build/hold.odb
    file mtime $build/hold.odb [clock seconds]
  }
  exit
}

global_route -start_incremental

# The leaf driver goes to the middle of its registers' outline, so that its farthest register is about half
# as far as before; the legalization below places it. The release build's patch database left
# u_cfg_sync/pending[20]$_DFF_P_/CLK at 71.1 ps at TT, the far end of a leaf whose ten registers span 48 um.
dict for {name pins} $over {
  set driver [$block findInst $name]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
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
  puts "hold: pass $pass, clock driver $name from $from to [$driver getLocation] before legalization, registers within $x0 $y0 $x1 $y1"
}

# Buffers for the limits that the twins leave; setup, where it misses, by sizing. New nets are timed on
# wire load until they are routed: on the 45ee485 build a hold endpoint read +2.6 ps so was 5.1 ps worse
# routed, so hold takes 10 ps of margin, and a hold buffer goes in only where the path keeps the 3 ps of
# setup above. The router's first two iterations pass over the whole die and route again nets that no
# repair touched, so an endpoint that no buffer protects can lose a few ps to a pass's route: on the
# 2d2cf13 build the pass after 101 buffers read -0.5 ps at u_bank5/u_sram/wd_in[53], and +1.24 and
# +1.35 ps at the next endpoints. The repair takes the worst endpoints first and stops at 0.2% of the
# cells in buffers, about 330 at the top (0.03% stopped both levels at 101, the resizer's least count); with
# all 1,523 endpoints under 10 ps buffered (1,419 buffers, 446b1ef build) the route read 17,457 violations
# after its first iteration and did not end clean.
# Each repair runs only on a miss: an endpoint within the hold margin but above 0 ps gets no buffer.
if {[llength [electrical_misses]]} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap
}
# the resizer ends a repair that reaches the buffer count with RSZ-0060, an error; any other error stops
if {[sta::worst_slack -min] < 0 && [catch {repair_timing -hold -hold_margin 10 -setup_margin $setup_margin -max_buffer_percent 0.2} message]} {
  if {![string match "*RSZ-0060*" $message] && ![string match "*Max buffer count reached*" $message]} { error $message }
  puts "hold: pass $pass, the repair reached its buffer count"
}
hold_read "repaired, new nets on wire load,"

# cells that stand where they stood with their outline stay; the rest are legalized among them
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![unchanged $inst]} continue
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# nets of new, moved or resized cells lose their wires and are routed again, the rest stand
set changed 0
set released 0
set boxes {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  incr changed
  lappend boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
# the nets that the repair made or cut have no wires already; the router routes every net without one
# The first route of the 45ee485 build's hold stage stopped with DRT-1231 at a register's D pin in its
# third iteration, around standing wires. The nets of every cell that touches a new or changed cell, and
# of each cell named by an earlier attempt's DRT-1231 and its neighbours, lose their wires too.
set names [expr {[info exists ::env(FLOW_HOLD_RELEASE)] ? [split [string trim $::env(FLOW_HOLD_RELEASE)] " "] : {}}]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set cells [get_cells -quiet $name]
    if {![llength $cells]} { error "hold: no cell $name, whose nets were to be routed again" }
    set inst [sta::sta_to_db_inst $cells]
  }
  lappend boxes [$inst getBBox]
}
# cells by 10 um bins of their outline, so that each box meets only the cells of its own bins
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins $bx,$by $inst
    }
  }
}
set near [dict create]
foreach box $boxes {
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach inst [dict get $bins $bx,$by] {
        set other [$inst getBBox]
        if {[$other xMax] >= [$box xMin] && [$other xMin] <= [$box xMax] && [$other yMax] >= [$box yMin] && [$other yMin] <= [$box yMax]} {
          dict set near [$inst getName] $inst
        }
      }
    }
  }
}
# macros and clock nets keep their wires: a tile's pin nets are the crossbar, and clock nets are routed on
# their own rules (a moved clock driver's own nets went above)
dict for {name inst} $near {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "hold: pass $pass, $swapped cells on SLVT in place, $changed cells new, moved or resized, [llength $names] cells named by DRT-1231, [dict size $near] cells at or next to them, wires of $released nets taken up"
if {$changed == 0} {
  if {$swapped} {
    puts "hold: pass $pass, the repair changed cells in place only, nothing to route; the next pass reads them"
    write_db $build/hold_$pass.odb
  } else {
    puts "hold: the repair changed no cell, the misses above stand"
    file copy -force $build/$source.odb $build/hold.odb
    file mtime $build/hold.odb [clock seconds]
  }
  exit
}

global_connect
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/hold_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
set file [open $build/hold_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "hold: pass $pass, $violations routing violations left"
if {$violations} { error "hold: pass $pass left $violations routing violations, see $build/hold_drc.rpt" }
write_db $build/hold_$pass.odb

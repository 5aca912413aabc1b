# Hold stage of the top, between the swap and the legalization. The patch stage repairs hold with 4 ps of
# margin and times the new buffers' nets on wire load until they are routed, and its last pass only reads
# the route: on the 45ee485 build that pass read -2.6 ps at u_bank4/u_sram/wd_in[55], an endpoint that
# pass 2 had read at +2.6 ps and buffered; routed, its data arrived 5.1 ps earlier. Here each pass reads
# the extracted route; a pass that reads no hold miss writes hold.odb as it stands, else it inserts hold
# buffers with the margin below, places them with every other cell locked and routes only their nets, and
# the next pass reads that route. Each pass runs in a session of its own, since the router peaks near 40 GB
# at the top.
set flow [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)

if {![info exists ::env(FLOW_HOLD_PASS)]} {
  set build [file dirname $flow]/build/flow/$level
  file delete -force $build/hold.odb
  foreach name [glob -nocomplain $build/hold_*.odb $build/hold_*.log $build/hold_*.spef $build/hold_drc.rpt*] { file delete $name }
  # two passes that may repair and a last one that only reads
  set passes 3
  set source swap
  for {set pass 1} {$pass <= $passes} {incr pass} {
    puts "hold: pass $pass on $source.odb"
    # A route that stops with DRT-1231 (a pin without access point) runs again with the wires of that cell's
    # nets and of its neighbours' taken up too, as in the patch stage (flow/eco_patch.tcl), up to three times.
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

proc hold_read {label} {
  global pass
  with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set count 0
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr count
  }
  puts [format "hold: pass %d, %s setup WNS %.1f ps, hold WNS %.1f ps, %d hold endpoints below 0 ps, %d slew, load or fanout misses" \
    $pass $label [sta::worst_slack -max] [sta::worst_slack -min] $count [regexp -all -line {VIOLATED} $electrical]]
}
hold_read routed
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
if {[sta::worst_slack -min] >= 0} {
  puts "hold: nothing to repair"
  file copy -force $build/$source.odb $build/hold.odb
  file mtime $build/hold.odb [clock seconds]
  exit
}
if {$::env(FLOW_HOLD_LAST)} {
  puts "hold: last pass, the misses above stand"
  file copy -force $build/$source.odb $build/hold.odb
  file mtime $build/hold.odb [clock seconds]
  exit
}

# where every cell stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The hold margin covers the error of the wire-load timing of the new nets seen above (5.1 ps) with room;
# a buffer goes in only where the path keeps 3 ps of setup, the margin of the swap stage for the same error.
# The repair takes the worst endpoints first and stops at 0.03% of the cells in buffers (about 50): with
# 10 ps on every endpoint it buffered 1,523 endpoints with 1,419 buffers on the 446b1ef build, and the
# route around the standing wires stopped twice with DRT-1231 in its third iteration, while the patch
# stage's passes of 19 to 61 changed cells routed clean.
set margin 10
global_route -start_incremental
# the resizer ends a repair that reaches the buffer count with RSZ-0060, an error; any other error stops
if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 3 -max_buffer_percent 0.03} message]} {
  if {![string match "*RSZ-0060*" $message] && ![string match "*Max buffer count reached*" $message]} { error $message }
  puts "hold: pass $pass, the repair reached its buffer count"
}
hold_read "repaired, new nets on wire load,"

# only the new cells move in legalization
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst isFixed]} continue
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# nets of new, resized or moved cells lose their wires and are routed again, the rest stand
set changed 0
set released 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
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
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  lappend boxes [$inst getBBox]
}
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
# their own rules
dict for {name inst} $near {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "hold: pass $pass, $changed cells new or changed, [llength $names] cells named by DRT-1231, [dict size $near] cells at or next to them, wires of $released more nets taken up"
if {$changed == 0} {
  puts "hold: the repair changed no cell, the misses above stand"
  file copy -force $build/$source.odb $build/hold.odb
  file mtime $build/hold.odb [clock seconds]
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

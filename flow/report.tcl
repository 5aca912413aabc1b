source [file dirname [info script]]/load.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
read_db $build/$stage.odb
if {$stage eq "place"} {
  read_sdc $root/constraints/${design}_func.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  # the routed layout: extracted parasitics (one rule set for both corners) before the constraints,
  # so that the port budgets count from the extracted tree, then propagated clocks; setRC.tcl also
  # gives the cut layers the kit's via resistances, which the technology LEF lacks
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  foreach corner $corners { read_spef -corner $corner $build/$stage.spef }
  set ::clock_tree_built 1
  read_sdc $root/constraints/${design}_func.sdc
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $build/${stage}_report.txt
set report [open $out w]

# slack at each corner, function mode
set metrics [dict create stage $stage level $level]
foreach corner {ss ff} {
  foreach {side key} {max setup min hold} {
    dict set metrics ${key}_wns_${corner}_ps [format %.1f [sta::worst_slack -scene $corner -$side]]
    dict set metrics ${key}_tns_${corner}_ps [format %.1f [sta::total_negative_slack -scene $corner -$side]]
  }
}

# cells, area and Vt mix; taps and fill are physical only
# the core may be a polygon (the top's L), so its area comes from its outline
set points [[$block getCoreAreaPolygon] getPoints]
set twice 0.0
for {set i 0} {$i < [$points size]} {incr i} {
  set here [$points get $i]
  set next [$points get [expr {($i + 1) % [$points size]}]]
  set twice [expr {$twice + double([$here x]) * [$next y] - double([$next x]) * [$here y]}]
}
set core_area [expr {abs($twice) / 2 / double($dbu * $dbu)}]
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set cell_area [expr {$cell_area + $area}]
}
dict set metrics cells $cells
dict set metrics taps $taps
dict set metrics slvt_cells $slvt
dict set metrics slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
dict set metrics core_area_um2 [format %.1f $core_area]
dict set metrics utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# hold buffers, and those between each input port and its first register (the stream inputs' hold
# at FF costs one or two each)
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
dict set metrics hold_buffers $hold_cells
set port_hold 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(hold|input)\d} [$inst getName]]} continue
      if {[string match hold* [$inst getName]]} { incr port_hold }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}
dict set metrics port_hold_buffers $port_hold

dict for {key value} $metrics { puts $report [format "%-22s %s" $key $value] }
puts $report ""

# worst paths with their logic depth
puts $report "worst setup paths at ss"
puts $report [format "%9s %6s  %-60s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set cells_on_path {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [get_full_name $inst] ni $cells_on_path} { lappend cells_on_path [get_full_name $inst] }
    if {$pin eq $start} break
  }
  puts $report [format "%9.1f %6d  %-60s %s" [sta::time_sta_ui [$path_end slack]] [expr {[llength $cells_on_path] - 2}] \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $report

sta::redirect_file_append_begin $out
puts "\nlogic depth"
report_logic_depth_histogram
puts ""
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set json [open $build/${stage}_metrics.json w]
puts $json "\{[join [lmap {key value} $metrics {format {"%s": "%s"} $key $value}] {, }]\}"
close $json

# layout picture from the DEF and the kit's LEFs
write_def $build/${stage}_picture.def
exec klayout -zz -r $flow/layout_png.py -rd def_file=$build/${stage}_picture.def -rd png=$build/$stage.png \
  -rd lefs=[join $lefs ,] >@ stdout 2>@ stderr

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pins by bus, edge and layer, with their span along the edge
set groups {}
foreach bterm [$block getBTerms] {
  set bus [regsub {\[\d+\]$} [$bterm getName] {}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      # supply pins are straps over the whole block, listed by their position across
      if {[$bterm getSigType] in {POWER GROUND}} {
        set upright [expr {[$box getDY] > [$box getDX]}]
        set edge [expr {$upright ? "upright" : "across"}]
        set along [expr {$upright ? $x : $y}]
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } else {
        set edge north
        set along $x
      }
      set key [list $bus $edge [[$box getTechLayer] getName]]
      dict lappend groups $key $along
    }
  }
}

set lines {}
dict for {key places} $groups {
  set places [lsort -real $places]
  lappend lines [format "%-18s %-6s %-4s %4d %9.3f %9.3f" {*}$key [llength $places] [lindex $places 0] [lindex $places end]]
}
puts "PINS [format "%-13s %-6s %-4s %4s %9s %9s" bus edge layer pins from_um to_um]"
foreach line [lsort -index 1 [lsort -index 4 -real $lines]] {
  puts "PINS $line"
}
puts "PINS [llength [$block getBTerms]] ports, die [expr {[$die xMax] / double($dbu)}] by [expr {[$die yMax] / double($dbu)}] um"

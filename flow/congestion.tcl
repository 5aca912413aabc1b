source [file dirname [info script]]/load.tcl
read_db $build/groute.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]
set tech [ord::get_db_tech]

# routing demand from the global-route guides: guide length per 20 um bin and layer, over the
# tracks that the bin offers on that layer
array set demand {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    set length [expr {$horizontal ? [$box dx] : [$box dy]}]
    set key "$layer,$x,$y"
    set demand($key) [expr {([info exists demand($key)] ? $demand($key) : 0) + $length}]
  }
}

# usage: demand over the bin's track length, one line per layer for the twelve fullest bins and
# for the bins at the L's inner corner, where the crossbar sits
set report [open $build/groute_usage.txt w]
set rows {}
foreach key [array names demand] {
  lassign [split $key ,] layer x y
  set pitch [[$tech findLayer $layer] getPitch]
  set usage [expr {100.0 * $demand($key) * $pitch / double($bin) / $bin}]
  lappend rows [list $layer $x $y $usage]
}
puts $report [format "%-6s %-16s %s" layer "bin (um)" "usage %"]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 11] {
  lassign $row layer x y usage
  puts $report [format "%-6s %4d..%-4d %4d..%-4d %6.1f" $layer [expr {$x * 20}] [expr {$x * 20 + 20}] [expr {$y * 20}] [expr {$y * 20 + 20}] $usage]
}
puts $report "\ninner corner, 140 to 200 um in x and y"
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row layer x y usage
  if {$x >= 7 && $x < 10 && $y >= 7 && $y < 10} {
    puts $report [format "%-6s %4d..%-4d %4d..%-4d %6.1f" $layer [expr {$x * 20}] [expr {$x * 20 + 20}] [expr {$y * 20}] [expr {$y * 20 + 20}] $usage]
  }
}
close $report

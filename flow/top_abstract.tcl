read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# outline of the die in horizontal slabs, from the vertical edges of its polygon
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points [list [$point getX] [$point getY]]
}
set edges {}
foreach start $points finish [concat [lrange $points 1 end] [lrange $points 0 0]] {
  if {[lindex $start 0] == [lindex $finish 0]} { lappend edges [list {*}$start [lindex $finish 1]] }
}
set levels [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set outline {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x y0 y1
    if {$middle > min($y0, $y1) && $middle < max($y0, $y1)} { lappend crossings $x }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend outline [format "RECT %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] [expr {$low / double($dbu)}] \
      [expr {$right / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

# The blockages are cut to the L, so that the notch stays free on every layer for the camera interface
# block, which is placed there inside this abstract's bounding box.
set file [open $::env(ABSTRACT_LEF)]
set text [read $file]
close $file
set start [string first "  OBS" $text]
set finish [string first "  END" $text $start]
set replacement [join [lmap rect $outline { string cat {\1} $rect }] "\n"]
set blockage [regsub -all -line {^(\s*)RECT .*$} [string range $text $start $finish-1] $replacement]
set file [open $::env(ABSTRACT_LEF) w]
puts -nonewline $file [string replace $text $start $finish-1 $blockage]
close $file

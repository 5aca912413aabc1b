source [file dirname [info script]]/load.tcl
read_db $build/scan_stitch.odb
set block [ord::get_db_block]
set mode $::env(FLOW_MODE)
set failures {}

# constraints: a warning while reading them (an object that matches nothing) fails
utl::teeStringBegin
read_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root/constraints/${design}_$mode.sdc"}]
set text [utl::teeStringEnd]
foreach line [split $text \n] {
  if {[regexp {WARNING STA-\d+} $line]} { lappend failures "sdc $mode: $line" }
}

# every endpoint constrained, every register clocked, no loop
utl::redirectStringBegin
check_setup -verbose
set text [string trim [utl::redirectStringEnd]]
if {$text ne ""} { lappend failures "check_setup $mode:\n$text" }

# macros placed inside the die, on the manufacturing grid, apart, and in an orientation the grid serves
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend failures "macro $name is turned by 90 degrees ([$inst getOrient])" }
  foreach other [lrange $macros [expr {[lsearch $macros $inst] + 1}] end] {
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

if {[llength $failures]} {
  puts [join $failures \n]
  error "[llength $failures] floorplan and constraint failures in $mode mode"
}
puts "ci: $design $mode clean at global placement with its chains stitched"

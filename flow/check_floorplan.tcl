source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_DB)
read_sdc $root/constraints/${design}_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { expr {$value / double($::dbu)} }

# routing layers: the flow's settings and every supply shape
set top_layer [dict get {tile M5 top M7} $level]
if {[lindex [split $signal_layers -] 1] ne $top_layer} { fail "flow routes signals up to [lindex [split $signal_layers -] 1], not $top_layer" }
if {[lindex [split $clock_layers -] 1] ne $top_layer} { fail "flow routes clocks up to [lindex [split $clock_layers -] 1], not $top_layer" }
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply [dict get {tile M5 top M9} $level]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > [[$tech findLayer $top_supply] getRoutingLevel]} {
        fail "supply [$net getName] has a shape on [$layer getName], above $top_supply"
      }
    }
  }
}

# pins: tile pins on the west edge near the north end; top stream pins west, the rest south, none on the notch
set notch {}
if {$level eq "top"} {
  set notch [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pin_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box yMin] == [$die yMin] ? "south" :
                  [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$pin_layer getName] ne $top_supply && $level eq "tile"} { fail "supply pin $name is on [$pin_layer getName], not $top_supply" }
    continue
  }
  if {[$pin_layer getRoutingLevel] > $top_routing} { fail "pin $name is on [$pin_layer getName], above $top_layer" }
  if {$level eq "tile"} {
    if {$edge ne "west"} { fail "tile pin $name is on the $edge edge, not the west edge" }
    if {$y < ([$die yMin] + [$die yMax]) / 2} { fail "tile pin $name lies in the south half ([format %.2f [um $y]] um)" }
    if {[$pin_layer getName] ni {M4 M5}} { fail "tile pin $name is on [$pin_layer getName], not M4 or M5" }
  } else {
    set side [expr {[regexp {^(map|kp)_} $name] ? "west" : "south"}]
    if {$edge ne $side} { fail "top pin $name is on the $edge edge, not the $side edge" }
    lassign $notch notch_x notch_y
    if {$x > $notch_x && $y > $notch_y} { fail "top pin $name lies on the notch" }
  }
}

# placement: every cell in the core, none in the notch or a macro's halo
set halo [expr {int(1.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} { fail "cell [$inst getName] is not placed"; continue }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "cell [$inst getName] lies outside the core"
  }
  if {[llength $notch] && [$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
    fail "cell [$inst getName] lies in the notch"
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fail "cell [$inst getName] lies within 1 um of macro [$macro getName]"
    }
  }
}

# tile utilization 58%, within 2 points
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "tile"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {abs($utilization - 58.0) > 2.0} { fail [format "tile utilization %.1f%%, not 58 +- 2%%" $utilization] }
  puts [format "check: tile utilization %.1f%%" $utilization]
}

# macros: banks in MY and R0 pairs, tiles R180 in the northwest and R0 in the southeast, 12 um channels at most
if {$level eq "top"} {
  lassign $notch middle_x middle_y
  set tiles {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    set orient [$macro getOrient]
    set box [$macro getBBox]
    if {$master eq "smu_tile"} {
      lappend tiles $macro
      set quadrant [expr {[$box xMax] <= $middle_x && [$box yMin] >= $middle_y ? "northwest" :
                          [$box xMin] >= $middle_x && [$box yMax] <= $middle_y ? "southeast" : "elsewhere"}]
      set wanted [dict get {northwest R180 southeast R0 elsewhere none} $quadrant]
      if {$orient ne $wanted} { fail "tile [$macro getName] in the $quadrant is $orient, not $wanted" }
    } elseif {$master eq "fakeram_256x128"} {
      if {$orient ni {R0 MY}} { fail "bank [$macro getName] is $orient, not R0 or MY" }
      # the pair partner faces this bank across one channel
      set partner ""
      foreach other $macros {
        if {$other eq $macro || [[$other getMaster] getName] ne $master || [$other getOrient] eq $orient} continue
        set gap [expr {$orient eq "MY" ? [[$other getBBox] xMin] - [$box xMax] : [$box xMin] - [[$other getBBox] xMax]}]
        if {[[$other getBBox] yMin] == [$box yMin] && $gap > 0 && $gap <= 40 * $dbu} { set partner $other }
      }
      if {$partner eq ""} { fail "bank [$macro getName] ($orient) has no partner facing its pin edge" }
    }
  }
  foreach tile $tiles {
    set box [$tile getBBox]
    foreach other $tiles {
      if {$other eq $tile} continue
      set next [$other getBBox]
      set x_gap [expr {max([$next xMin] - [$box xMax], [$box xMin] - [$next xMax])}]
      set y_gap [expr {max([$next yMin] - [$box yMax], [$box yMin] - [$next yMax])}]
      if {$x_gap < 0 && $y_gap > 0 && $y_gap < 20 * $dbu && $y_gap > 12 * $dbu} {
        fail "channel between [$tile getName] and [$other getName] is [format %.1f [um $y_gap]] um"
      }
      if {$y_gap < 0 && $x_gap > 0 && $x_gap < 20 * $dbu && $x_gap > 12 * $dbu} {
        fail "channel between [$tile getName] and [$other getName] is [format %.1f [um $x_gap]] um"
      }
    }
  }
}

# scan chains: follow each scan input through buffers to scan_out, counting flops and their clocks
set domain {}
foreach clock {clk pclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} continue
  foreach cell [all_registers -clock $clock -cells] { dict set domain [[sta::sta_to_db_inst $cell] getName] $clock }
}
set first_stage {(^|/)meta(\\?\[\d+\\?\])?\$}
set on_chain {}
proc successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[successors [$output getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  return $found
}
set chains [expr {$level eq "tile" ? 2 : 17}]
for {set index 0} {$index < $chains} {incr index} {
  set head [$block findBTerm "scan_in\[$index\]"]
  set next [successors [$head getNet]]
  set flops {}
  set clocks {}
  set end ""
  set entered ""
  while {[llength $next] == 1} {
    lassign [lindex $next 0] kind object
    # a top chain passes through its tile, from the tile's scan input to the matching scan output
    if {$kind eq "block" && $entered eq ""} {
      set entered "[[$object getInst] getName]/[[$object getMTerm] getName]"
      set entered_after [llength $flops]
      set output [[$object getInst] findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
      set next [successors [$output getNet]]
      continue
    }
    if {$kind ne "flop"} { set end [list $kind $object]; break }
    if {[dict exists $on_chain [$object getName]]} { fail "scan_in\[$index\] meets [$object getName] a second time"; break }
    dict set on_chain [$object getName] $index
    lappend flops $object
    if {[dict exists $domain [$object getName]]} { dict set clocks [dict get $domain [$object getName]] 1 }
    set next [successors [[$object findITerm QN] getNet]]
  }
  if {$end eq ""} { fail "scan_in\[$index\] branches or stops after [llength $flops] flops ([lmap item $next { [lindex $item 1] getName }])"; continue }
  if {[llength $flops] > 2000} { fail "scan chain $index has [llength $flops] flops" }
  if {[dict size $clocks] != 1} { fail "scan chain $index has flops of clocks [dict keys $clocks]" }
  if {[llength $flops] && [regexp $first_stage [[lindex $flops end] getName]]} {
    fail "scan chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  lassign $end kind object
  set wanted "scan_out\[$index\]"
  if {$kind ne "port" || [$object getName] ne $wanted} { fail "scan chain $index does not end at $wanted" }
  if {$level eq "tile" || $index == 16} {
    if {$entered ne ""} { fail "scan chain $index passes through $entered" }
    if {$index == 16 && [dict keys $clocks] ne "pclk"} { fail "scan chain 16 is not the pclk chain" }
  } else {
    set wanted "u_tile[expr {$index / 2}]/scan_in\[[expr {$index % 2}]\]"
    if {$entered ne $wanted} { fail "scan chain $index does not enter $wanted first" }
    if {$entered ne "" && $entered_after} { fail "scan chain $index has $entered_after top flops ahead of $wanted" }
    if {[dict keys $clocks] ne "clk"} { fail "scan chain $index is not a clk chain" }
  }
  puts "check: scan chain $index, [llength $flops] flops of [dict keys $clocks]"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} { fail "register [$inst getName] ($master) is not a scan flop" }
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} { fail "scan flop [$inst getName] is on no chain" }
}

if {[llength $failures]} {
  puts [join [lrange $failures 0 49] \n]
  error "[llength $failures] floorplan and scan failures in [file tail $::env(FLOW_DB)]"
}
puts "check: $design floorplan and scan targets met"

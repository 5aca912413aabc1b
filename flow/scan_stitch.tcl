source [file dirname [info script]]/load.tcl
read_db $build/global_place.odb
source $flow/stage_setup.tcl
set block [ord::get_db_block]

# a synchronizer's first stage, which may never end a chain
set first_stage {(^|/)meta(\\?\[\d+\\?\])?\$}

# serpentine order in bands of rows, so that each link of a chain stays short
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc split_even {items count} {
  set parts {}
  set size [expr {double([llength $items]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend parts [lrange $items [expr {int(round($i * $size))}] [expr {int(round(($i + 1) * $size)) - 1}]]
  }
  return $parts
}

# scan flops by clock
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach clock {clk pclk} {
  set flops($clock) {}
  if {[llength [get_clocks -quiet $clock]] == 0} continue
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops($clock) $inst }
  }
  set flops($clock) [serpentine $flops($clock) $band]
}

# each chain: head net, its flops, tail port
set chains {}
if {$level eq "tile"} {
  foreach part [split_even $flops(clk) 2] index {0 1} {
    lappend chains [list [[$block findBTerm "scan_in\[$index\]"] getNet] $part "scan_out\[$index\]"]
  }
} else {
  # Each top chain runs from a tile's scan output through top flops to the port that the RTL gives that
  # tile output, so that the tiles' scan inputs stay on their ports as in the RTL. The flop nearest each
  # scan output port ends its chain, so that no port is timed from across the die in function mode.
  set ends {}
  for {set index 0} {$index < 16} {incr index} {
    set box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance 0
    foreach inst $flops(clk) {
      if {[regexp $first_stage [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set here [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$nearest eq "" || $here < $distance} {
        set nearest $inst
        set distance $here
      }
    }
    lappend ends $nearest
    set position [lsearch -exact $flops(clk) $nearest]
    set flops(clk) [lreplace $flops(clk) $position $position]
  }
  set parts [split_even $flops(clk) 16]
  for {set index 0} {$index < 16} {incr index} {
    set tile_output [[$block findInst u_tile[expr {$index / 2}]] findITerm "scan_out\[[expr {$index % 2}]\]"]
    set head [odb::dbNet_create $block scan_link_$index]
    $tile_output disconnect
    $tile_output connect $head
    lappend chains [list $head [concat [lindex $parts $index] [list [lindex $ends $index]]] "scan_out\[$index\]"]
  }
  lappend chains [list [[$block findBTerm "scan_in\[16\]"] getNet] $flops(pclk) "scan_out\[16\]"]
}

foreach chain $chains {
  lassign $chain head part tail
  if {[llength $part] > 2000} { error "chain to $tail has [llength $part] flops" }

  # keep a first stage off the end
  set last [expr {[llength $part] - 1}]
  for {set i $last} {$i > 0 && [regexp $first_stage [[lindex $part end] getName]]} {incr i -1} {
    set other [lindex $part $i]
    if {![regexp $first_stage [$other getName]]} {
      set part [lreplace $part $i $i [lindex $part end]]
      set part [lreplace $part end end $other]
    }
  }

  set net $head
  foreach inst $part {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the tail port leaves its old net, a tie cell's or the tile output's, for the last flop's output
  set term [$block findBTerm $tail]
  set old [$term getNet]
  $term disconnect
  $term connect $net

  # The tail's old driver (a tie cell, often behind a buffer) is left without loads. It is removed
  # back to the tie, because a dangling net that keeps the port's name would drive the port again
  # in the written netlist.
  set unloaded [list $old]
  while {[llength $unloaded]} {
    set net_left [lindex $unloaded 0]
    set unloaded [lrange $unloaded 1 end]
    if {[llength [$net_left getBTerms]]} continue
    set loads 0
    foreach iterm [$net_left getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net_left getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend unloaded [$input getNet] }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net_left
  }
  puts "scan: [$head getName] -> [llength $part] flops -> $tail"
}

write_db $build/scan_stitch.odb

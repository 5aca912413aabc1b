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

# each chain: head net, its flops, tail (a port or a tile's scan input)
set chains {}
if {$level eq "tile"} {
  foreach part [split_even $flops(clk) 2] index {0 1} {
    lappend chains [list "scan_in\[$index\]" $part [list port "scan_out\[$index\]"]]
  }
} else {
  set parts [split_even $flops(clk) 16]
  for {set index 0} {$index < 16} {incr index} {
    set tile [$block findInst u_tile[expr {$index / 2}]]
    set tile_input [$tile findITerm "scan_in\[[expr {$index % 2}]\]"]
    lappend chains [list "scan_in\[$index\]" [lindex $parts $index] [list pin $tile_input]]
  }
  lappend chains [list "scan_in\[16\]" $flops(pclk) [list port "scan_out\[16\]"]]
}

foreach chain $chains {
  lassign $chain head part tail
  if {[llength $part] > 2000} { error "chain from $head has [llength $part] flops" }

  # keep a first stage off the end
  set last [expr {[llength $part] - 1}]
  for {set i $last} {$i > 0 && [regexp $first_stage [[lindex $part end] getName]]} {incr i -1} {
    set other [lindex $part $i]
    if {![regexp $first_stage [$other getName]]} {
      set part [lreplace $part $i $i [lindex $part end]]
      set part [lreplace $part end end $other]
    }
  }

  set net [[$block findBTerm $head] getNet]
  foreach inst $part {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the tail leaves its tie cell or the head's port net for the last flop's output
  lassign $tail kind target
  if {$kind eq "port"} {
    set term [$block findBTerm $target]
  } else {
    set term $target
  }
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
  puts "scan: $head -> [llength $part] flops -> [expr {$kind eq {port} ? $target : [$target getName]}]"
}

write_db $build/scan_stitch.odb

source [file dirname [info script]]/load.tcl
read_db $build/place.odb
source $flow/stage_setup.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off the net here and joined to the leaf net of their own bank registers after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $inst [$iterm getNet]
  $iterm disconnect
}

# one tree from the clock port, BUFx12 at the root, routed on the clock layers of this level
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM takes the register tree's leaf buffer nearest its clock pin. A leaf chosen by the bank's
# registers alone could lie across the macro, and the first run put 174 ps of wire on such a pin.
# Two SRAMs never share a leaf, and a leaf that takes one loses its dummy loads: in top-route-c one
# leaf fed the SRAMs of u_bank1 and u_bank5 beside a CKINVDCx12 load, and its registers' clock
# pins reached 60.9 ps of slew at TT.
set leaves {}
foreach candidate [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$candidate getName]]} { lappend leaves $candidate }
}
if {![llength $leaves]} { error "the register tree has no leaf buffer" }
set taken {}
foreach {inst net} $sram_clocks {
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  foreach candidate $leaves {
    if {[lsearch -exact $taken [$candidate getName]] >= 0} continue
    lassign [$candidate getLocation] x y
    set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $here < $distance} {
      set nearest $candidate
      set distance $here
    }
  }
  lappend taken [$nearest getName]
  set leaf [[$nearest findITerm Y] getNet]
  foreach iterm [$leaf getITerms] {
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      puts "cts: [$load getName] removed from [$leaf getName]"
      odb::dbInst_destroy $load
    }
  }
  [$inst findITerm clk] connect $leaf
  puts [format "cts: %s clk on %s, %.1f um from its buffer" [$inst getName] [$leaf getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# A register that the tree builder left on a trunk net, beside the buffers that the net drives, is clocked
# far ahead of the rest (u_cfg_sync/active[19] on the configuration's gated tree at 370 ps, against leaf
# groups from 491 ps at SS, top-route-c). Such a register moves to the nearest leaf of its own tree, the
# buffers below one clock gate or the clock port.
if {$level eq "top"} {
  proc tree_root {net} {
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return [$net getName] }
      set net [[$driver findITerm A] getNet]
    }
  }
  set tree_leaves [dict create]
  foreach candidate [$block getInsts] {
    if {[string match clkbuf_leaf_* [$candidate getName]]} {
      dict lappend tree_leaves [tree_root [[$candidate findITerm A] getNet]] $candidate
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set drives 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend registers $iterm
        continue
      }
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set drives 1 }
      }
    }
    set tree [tree_root $net]
    if {!$drives || ![dict exists $tree_leaves $tree]} continue
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set nearest ""
      set distance 0
      foreach candidate [dict get $tree_leaves $tree] {
        lassign [$candidate getLocation] x y
        set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $here < $distance} {
          set nearest $candidate
          set distance $here
        }
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      puts [format "cts: %s from trunk net %s to %s of %s" [[$iterm getInst] getName] [$net getName] [$nearest getName] $tree]
    }
  }
}

# port budgets now count from the mean arrival of the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# A leaf whose sinks lie far apart is split in two along its longer side, each half under a buffer of
# the leaf's size at the half's centre. The configuration registers behind u_cfg_sync's clock gates are
# spread over the die, and in top-route-f three of them read 72.0 ps of clock slew at TT against 60.
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$iterm getName /]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}
set leaf_slew_limit 55.0
set split_count 0
foreach pass [expr {$level eq "top" ? {1 2} : {}}] {
  set splits 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]] && ![string match clkbuf_split_* [$leaf getName]]} continue
    set net [[$leaf findITerm Y] getNet]
    if {[leaf_slew $net] <= $leaf_slew_limit} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 4} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set name clkbuf_split_$split_count
    incr split_count
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set sum_x [::tcl::mathop::+ {*}[lmap sink $half {lindex $sink 1}]]
    set sum_y [::tcl::mathop::+ {*}[lmap sink $half {lindex $sink 2}]]
    set center_x [expr {int(round($sum_x / double([llength $half])))}]
    set center_y [expr {int(round($sum_y / double([llength $half])))}]
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    set half_net [odb::dbNet_create $block ${name}_net]
    $half_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $half_net
    foreach sink $half {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $half_net
    }
    incr splits
  }
  estimate_parasitics -placement
  puts "cts: pass $pass split $splits leaves over $leaf_slew_limit ps of clock slew at SS"
}

# the top's tree spreads wider than skew through the hierarchy allows: early groups get delay buffers
if {$level eq "top"} {
  proc balance_estimate {} { estimate_parasitics -placement }
  source $flow/clock_balance.tcl
  report_clock_skew
}

# clock slew left on the tree and at its sinks
set worst_slew 0.0
set worst_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slew [leaf_slew $net]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_net [$net getName]
  }
}
puts [format "cts: worst clock slew %.1f ps at SS on %s" $worst_slew $worst_net]

# legalize the tree buffers, then setup and hold repair at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 4 -allow_setup_violations
detailed_placement
check_placement -verbose

global_connect
write_db $build/cts.odb

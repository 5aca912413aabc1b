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
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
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

# the top's tree spreads wider than skew through the hierarchy allows: early groups get delay buffers
if {$level eq "top"} {
  proc balance_estimate {} { estimate_parasitics -placement }
  source $flow/clock_balance.tcl
  report_clock_skew
}

# legalize the tree buffers, then setup and hold repair at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 4 -allow_setup_violations
detailed_placement
check_placement -verbose

global_connect
write_db $build/cts.odb

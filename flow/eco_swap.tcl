# In-place stage after the patch: a slew or load miss that the patch's repair could not see, because it
# times new nets on wire load, is met by putting the driver on its SLVT twin, which has the same outline
# and pins, so no wire moves. top-route-h's patch left place10895/Y at 320.3 ps against 320. Setup
# paths within a margin are treated the same way.
source [file dirname [info script]]/load.tcl
# the top's clock pin stage (flow/eco_clocks.tcl) stands between its patch and this stage
set source [expr {$level eq "top" ? "clocks" : "patch"}]
read_db $build/$source.odb
set block [ord::get_db_block]

# extracted parasitics and the function constraints, as in the ECO stage
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]
exec env FLOW_LEVEL=$level FLOW_EXTRACT_DB=$source openroad -no_init -threads 4 -exit $flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $build/$source.spef }
read_sdc $root/constraints/${design}_func.sdc
free_scan_en
set_propagated_clock [all_clocks]

with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set misses [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $electrical]
puts [format "swap: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, load or fanout misses" \
  [sta::worst_slack -max] [sta::worst_slack -min] [expr {[llength $misses] / 2}]]

# The tiles' views read setup at their inputs up to 2.3 ps kinder than flat timing (make view-compare),
# and top-route-h's crossbar path into u_tile5/op_data[102] read +0.8 ps here and -0.5 ps flat, so paths
# within 3 ps of setup also go on SLVT.
set setup_margin 3.0
if {![llength $misses] && [sta::worst_slack -max] >= $setup_margin} {
  puts "swap: nothing to swap"
  file copy -force $build/$source.odb $build/swap.odb
  file mtime $build/swap.odb [clock seconds]
  exit
}

# Drivers of the missing nets, clock gates and clock tree cells aside. A register drives a miss where its
# scan output runs far: on the 45ee485 build u_bank0/sram_wdata[60]'s QN reached u_bank4's scan input 41 um
# away at 329.4 ps at SS, and 289.7 ps with the register on SLVT. The top's hold stage after this one
# repairs the hold that a faster register output costs.
set swapped 0
foreach {line name} $misses {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { error "swap: no pin $name" }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] || [regexp {^(clkbuf|clkbal|clkload|delaybuf)} [$inst getName]]} continue
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "swap: [$inst getName] on $twin for $name"
    incr swapped
  }
}

# cells of paths within the margin, until none is left to swap
for {set round 1} {$round <= 5 && [sta::worst_slack -max] < $setup_margin} {incr round} {
  set count 0
  foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[catch {[sta::sta_to_db_pin $pin] getInst} inst] || $inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG)} $master] || [regexp {^(clkbuf|clkbal|clkload|delaybuf)} [$inst getName]]} continue
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr count
    }
  }
  incr swapped $count
  puts [format "swap: round %d put %d cells of paths within %.1f ps on SLVT, setup WNS %.1f ps" $round $count $setup_margin [sta::worst_slack -max]]
  if {!$count} break
}

with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts [format "swap: %d cells on SLVT, setup WNS %.1f ps, hold WNS %.1f ps, %d slew, load or fanout misses; the misses that remain stand" \
  $swapped [sta::worst_slack -max] [sta::worst_slack -min] [regexp -all -line {VIOLATED} $electrical]]
write_db $build/swap.odb

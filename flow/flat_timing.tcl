proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable names no file"
  }
  if {![file readable $::env($variable)]} {
    error "$variable: $::env($variable) is missing"
  }
  return $::env($variable)
}

proc optional_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  return [input_file $variable]
}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set corner [string toupper $::env(FLAT_CORNER)]
set out $::env(FLAT_OUT)
file mkdir $out
set data [open $out/[string tolower $corner].data w]
fconfigure $data -buffering line
puts $data "corner\t$corner"

# libraries, LVT ahead of SLVT as in the flow
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
# the SRAM has a typical view only, so every figure through it is an estimate
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# both levels, the tile as a module
# The tile is read after the top, so that its netlist replaces any empty smu_tile module in the top's.
read_verilog [input_file FLAT_TOP_NETLIST]
read_verilog [input_file FLAT_TILE_NETLIST]
link_design smu_top
puts $data "netlist\ttop\t$::env(FLAT_TOP_NETLIST)"
puts $data "netlist\ttile\t$::env(FLAT_TILE_NETLIST)"

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set tile [get_cells -quiet u_tile$index]
  if {[llength $tile] != 1} {
    error "u_tile$index is missing from the top netlist"
  }
  if {[get_property $tile ref_name] ne "smu_tile" || ![get_property $tile is_hierarchical]} {
    error "u_tile$index is not linked to the smu_tile netlist"
  }
  lappend tiles u_tile$index
}

# parasitics, one tile SPEF for each instance
set tile_spef [optional_file FLAT_TILE_SPEF]
set top_spef [optional_file FLAT_TOP_SPEF]
if {($tile_spef eq "") != ($top_spef eq "")} {
  error "give both SPEF files or neither"
}
if {$top_spef eq ""} {
  puts $data "parasitics\tnone"
} else {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
          unannotated listed partial]} {
    error "report_parasitic_annotation gave no driver counts"
  }

  # a driver without loads has no net in the SPEF, so only loaded drivers count
  set loaded 0
  foreach name [split [string trim $listed] \n] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL"} {
      error "report_parasitic_annotation lists $name, which is not a pin"
    }
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loaded
        puts "unannotated: $name"
        break
      }
    }
    $iterator finish
  }
  puts $data "parasitics\tspef\t$loaded\t$unannotated\t$partial\t$top_spef\t$tile_spef"
  if {$loaded > 0} {
    error "$loaded loaded drivers have no parasitics after read_spef"
  }
}

# function mode constraints of the top, with clocks propagated
# The SDC is read after the SPEF, so that at_mean_arrival picks its reference registers on the annotated clock tree.
# FLAT_CLOCKS=ideal times a netlist without a clock tree as the flow does before clock tree synthesis.
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ne "" ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
  error "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
puts $data "clocks\t$clocks"
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [input_file FLAT_SDC]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set extra_sdc [optional_file FLAT_SDC_EXTRA]
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
  puts $data "extra_sdc\t$extra_sdc"
}

# whole design
foreach {side check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    error "no constrained $check path in the design"
  }
  set start [get_full_name [[[$worst path] start_path] pin]]
  puts $data "design\t$check\t[picoseconds [$worst slack]]\t$start\t[get_full_name [[$worst path] pin]]"

  # worst path of each path group
  foreach group [sta::path_group_names] {
    set end [lindex [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1] 0]
    if {$end eq ""} continue
    set start [get_full_name [[[$end path] start_path] pin]]
    puts $data "group\t$check\t$group\t[picoseconds [$end slack]]\t$start\t[get_full_name [[$end path] pin]]"
  }
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 > $out/[string tolower $corner]_design_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 > $out/[string tolower $corner]_design_hold.rpt

# SRAM read into the bank read registers
# A flat top netlist names its cells u_bank0/u_sram and so on without hierarchy, so the SRAMs are found by their cell.
set srams [lsort -index 0 [lmap sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  list [get_full_name $sram] $sram
}]]
if {[llength $srams] != 8} {
  error "[llength $srams] fakeram_256x128 instances instead of 8"
}
set read_registers {}
foreach entry $srams {
  lassign $entry name sram
  if {![regexp {u_bank(\d+)} $name -> bank]} {
    error "$name is outside the bank wrappers"
  }
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -from $sram -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no path from $name to a read register"
    }
    set worst [lindex $ends 0]
    puts $data "read\tu_bank$bank\t$check\t[picoseconds [$worst slack]]\t[llength $ends]\t[get_full_name [[$worst path] pin]]"
    if {$check eq "setup"} {
      foreach end $ends {
        lappend read_registers [[[$end path] pin] instance]
      }
    }
  }
}

# crossbar, bank read registers to each tile's input registers
set scene [sta::cmd_scene]
set endpoints [dict create]
foreach tile $tiles {
  set inputs [get_pins $tile/op_*]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -from $read_registers -through $inputs -path_delay $side \
                -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    set ends [lsearch -all -inline -glob [lmap end $ends {
      expr {[$end is_check] ? "[get_full_name [[$end path] pin]] $end" : ""}
    }] "$tile/*"]
    if {![llength $ends]} {
      error "no crossbar path from a bank read register to a $tile input register"
    }
    set worst [lindex $ends 0 1]
    set start [get_full_name [[[$worst path] start_path] pin]]
    puts $data "crossbar\t$tile\t$check\t[picoseconds [$worst slack]]\t[llength $ends]\t$start\t[lindex $ends 0 0]"
    if {$check eq "setup"} {
      dict set endpoints $tile [lmap end $ends { lindex $end 0 }]
    }

    # a new search frees the path ends above, so the report comes last
    report_checks -from $read_registers -through $inputs -path_delay $side -digits 1 \
      -fields {slew cap input_pins fanout} > $out/[string tolower $corner]_${tile}_$check.rpt
  }
}

# data nets of the crossbar paths
# The fanout of the read registers meets the fanin of a tile's input registers on the crossbar paths alone, so no
# clock net is taken. A net that enters a tile is one net here, with a part in each level's database.
set downstream [dict create]
foreach pin [get_fanout -from [get_pins -of_objects $read_registers -filter "direction == output"] -flat] {
  dict set downstream $pin 1
}
set drivers [dict create]
set crossbar_nets [dict create]
foreach tile $tiles {
  foreach pin [get_fanin -to [get_pins [dict get $endpoints $tile]] -flat] {
    if {![dict exists $downstream $pin] || ![$pin is_leaf]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set part [get_full_name $net]
    if {![dict exists $drivers $part]} {
      set driver ""
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver] && [$other is_leaf]} {
          set driver [get_full_name $other]
        }
      }
      $iterator finish
      if {$driver eq ""} {
        error "crossbar net $part has no driver"
      }
      dict set drivers $part $driver
      dict set crossbar_nets $driver net $net
    }
    set driver [dict get $drivers $part]
    dict set crossbar_nets $driver parts $part 1
    dict set crossbar_nets $driver tiles $tile 1
  }
}
dict for {driver entry} $crossbar_nets {
  set net [dict get $entry net]
  set wire [format %.3f [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]]
  set total [format %.3f [sta::capacitance_sta_ui [$net capacitance $scene max]]]
  puts $data [join [list xnet $driver $wire $total [join [dict keys [dict get $entry tiles]] ,] {*}[dict keys [dict get $entry parts]]] \t]
}

# crossbar, any source into each tile's op_* pins
foreach tile $tiles {
  set worst [lindex [find_timing_paths -through [get_pins $tile/op_*] -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts $data "inputs\t$tile\tsetup\t[picoseconds [$worst slack]]\t[get_full_name [[[$worst path] start_path] pin]]"
}

# clock arrival at the register clock pins of clk, and at the SRAM clock pins
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\mclk \^ \(clock prop} [$path tag]]} {
        lappend arrivals [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

set groups {top {} sram {} tile {}}
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set group [expr {[string match u_tile* [get_full_name $pin]] ? "tile" : "top"}]
  dict lappend groups $group $pin
  dict incr sinks [get_full_name [$pin net]]
}
foreach entry $srams {
  foreach pin [get_pins -of_objects [lindex $entry 1]] {
    if {[$pin port_name] eq "clk"} {
      dict lappend groups sram $pin
    }
  }
}

# a net that clocks hundreds of registers means that the netlist has no clock tree yet
set widest [tcl::mathfunc::max {*}[dict values $sinks]]
puts $data "clock_net\t$widest"

if {$clocks eq "propagated"} {
  dict for {group pins} $groups {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      error "clk reaches no $group clock pin"
    }
    puts $data "clock\t$group\t[llength $arrivals]\t[picoseconds [tcl::mathfunc::min {*}$arrivals]]\t[picoseconds [tcl::mathfunc::max {*}$arrivals]]"
  }
  report_clock_skew -digits 1 > $out/[string tolower $corner]_skew.rpt
}

puts $data "end"
close $data

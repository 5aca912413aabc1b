set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ARCS_CORNER)
set mode $::env(ARCS_MODE)
if {$mode ni {flat view}} {
  error "ARCS_MODE is $mode, not flat or view"
}
set netlist $::env(ARCS_NETLIST)
foreach file [list $netlist [expr {$mode eq "flat" ? $::env(ARCS_SPEF) : $::env(ARCS_VIEW)}]] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# libraries, LVT ahead of SLVT as in the flow
suppress_msg 1212
set code [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                  OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                  SEQ_${vt}_${code}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}

# The view is placed once in a wrapper with the tile's own ports, so that the function constraints
# read the same in both modes.
if {$mode eq "flat"} {
  read_verilog $netlist
  link_design smu_tile
  read_spef $::env(ARCS_SPEF)
  set ::clock_tree_built 1
} else {
  read_liberty $::env(ARCS_VIEW)
  set file [open $netlist]
  set ports {}
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend ports $name
    }
  }
  close $file
  set wrapper $::env(ARCS_OUT).v
  set file [open $wrapper w]
  puts $file "module smu_tile_view ([join $ports {, }]);"
  puts $file [join $declarations \n]
  set connections {}
  foreach port $ports {
    lappend connections ".$port\($port\)"
  }
  puts $file "  smu_tile u_tile ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design smu_tile_view
}

# function constraints as the views read them
set ::timing_views 1
read_sdc $root/constraints/smu_tile_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Clock slews and loads lie between the views' index points as well as on them, so that the
# interpolation is judged too.
set data [open $::env(ARCS_OUT) w]
foreach load {3 17} {
  set_load $load [all_outputs]

  # a load set after the parasitics is timed on the old one until they are read again
  if {$mode eq "flat"} {
    read_spef $::env(ARCS_SPEF)
  }
  foreach clock_slew {20 50} {
    set_input_transition $clock_slew [get_ports clk]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach side {min max} {
          set end [lindex [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1] 0]
          if {$end eq ""} {
            error "no $side path to a $edge at $name"
          }
          set arrival [sta::time_sta_ui [[$end path] arrival]]
          set slew [get_property $port slew_${side}_$edge]
          puts $data [join [list $clock_slew $load $name $edge $side [format %.3f $arrival] [format %.3f $slew]] \t]
        }
      }
    }
  }
}
close $data

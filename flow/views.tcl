source [file dirname [info script]]/load.tcl

# the routed tile gives the hand-off views; CI, which stops at placement, takes early ones from there
set source_db [expr {[info exists ::env(FLOW_VIEWS_DB)] ? $::env(FLOW_VIEWS_DB) : "final"}]
read_db $build/$source_db.odb

# one corner a session, so that each view keeps its own clock to output, and no drivers on the ports
set ::timing_views 1
if {[llength $corners] > 1} {
  source $flow/stage_setup.tcl
  write_abstract_lef -bloat_occupied_layers $build/$design.lef

  # The blockages are widened to the whole outline on every layer that they name, so that the
  # abstract does not change with the tile's routing and the top's floorplan stays valid.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set file [open $build/$design.lef]
  set text [read $file]
  close $file
  set start [string first "  OBS" $text]
  set finish [string first "  END" $text $start]
  set blockage [regsub -all -line {^(\s*)RECT .*$} [string range $text $start $finish-1] "\\1$outline"]
  set file [open $build/$design.lef w]
  puts -nonewline $file [string replace $text $start $finish-1 $blockage]
  close $file
  exit
}

# parasitics ahead of the constraints, so that the port budgets count from the annotated tree
if {$source_db eq "final"} {
  set ::clock_tree_built 1

  # The technology LEF gives the cuts no resistance, so they take the kit's values, as at sign-off.
  # extract_parasitics leaves the timer on pin capacitance alone, so its SPEF is read back.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${design}_$corners.spef
  read_spef $build/${design}_$corners.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# function constraints with scan_en free, so that the views carry the scan paths in both checks
read_sdc $root/constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
if {$source_db eq "final"} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# slews at the clock pin and at the other inputs, which index every table of the view; a check's margin is
# concave in the input slew, and between input slews of 100 and 200 ps the table read up to 0.88 ps of
# setup kinder than the tile at 150 ps, so the inputs take ten slews
set sweep $build/views_$corners
file delete -force $sweep
file mkdir $sweep
set clock_slews {5 20 40 80}
set input_slews {5 20 35 50 75 100 150 200 260 320}
set file [open $sweep/slews w]
puts $file "clock $clock_slews"
puts $file "input $input_slews"
close $file

# Each input takes its load at both ends of its range, since write_timing_model gives only the larger
# one, which would clock the tile late for setup at the top.
set scene [sta::cmd_scene]
set file [open $sweep/capacitance.tsv w]
foreach port [all_inputs] {
  set net [get_nets [get_full_name $port]]
  set low [sta::capacitance_sta_ui [$net capacitance $scene min]]
  set high [sta::capacitance_sta_ui [$net capacitance $scene max]]
  puts $file [join [list [get_full_name $port] [format %.4f $low] [format %.4f $high]] \t]
}
close $file

# write_timing_model leaves out the derates, which the top applies to the view's delay arcs but not to
# its checks. Its models give the pins, their capacitances, the arcs and the tree's latency; the values
# of the checks and of clock to output are taken from sweeps. The checks are taken from the worst path of
# each input edge to each register, with the tile's derates.
set checks [open $sweep/checks.tsv w]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  foreach input_slew $input_slews {
    set_input_transition $input_slew [all_inputs -no_clocks]
    if {$input_slew == [lindex $input_slews 1]} {
      write_timing_model -library_name ${design}_$corners -cell_name $design $sweep/model_$clock_slew.lib
    }
    foreach port [all_inputs -no_clocks] {
      foreach {edge from} {rise -rise_from fall -fall_from} {
        set worst [dict create setup {} hold {}]
        foreach end [find_timing_paths $from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
          if {![$end is_check]} continue
          set data [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]
          if {[$end min_max] eq "max"} {
            set check setup
            set margin [expr {$data + [$end margin] - [$end target_clk_delay]}]
          } else {
            set check hold
            set margin [expr {[$end target_clk_delay] + [$end margin] - $data}]
          }
          if {[dict get $worst $check] eq "" || $margin > [dict get $worst $check]} {
            dict set worst $check $margin
          }
        }
        dict for {check margin} $worst {
          if {$margin ne ""} {
            puts $checks [join [list $clock_slew $input_slew [get_full_name $port] $edge $check [format %.5f [sta::time_sta_ui $margin]]] \t]
          }
        }
      }
    }
  }
}
close $checks

# Clock to output, early and late, is measured at each port with no load and on the loads of
# write_timing_model's tables, without derates, since the top derates the arcs. write_timing_model sets each load of its index on the
# port but times it on the net as the parasitics were reduced at the first timing, and a load that is set
# after the parasitics is timed on the old one until they are read again, so the parasitics are read
# again at each load. Each path must start at a register: an input to output path would count its
# input delay into the arc.
set file [open $sweep/model_[lindex $clock_slews 0].lib]
regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} [read $file] -> loads
close $file
unset_timing_derate
set arcs [dict create min [open $sweep/early.tsv w] max [open $sweep/late.tsv w]]
foreach load [concat 0 [split $loads ,]] {
  set_load $load [all_outputs]
  if {$source_db eq "final"} {
    read_spef $build/${design}_$corners.spef
  } else {
    estimate_parasitics -placement
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        dict for {side file} $arcs {
          set end [lindex [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1] 0]
          if {$end eq ""} continue
          set start [[[$end path] start_path] pin]
          if {[get_property $start is_port]} {
            error "the $side path to a $edge at [get_full_name $port] starts at the port [get_full_name $start]"
          }
          set arrival [sta::time_sta_ui [[$end path] arrival]]
          set slew [get_property $port slew_${side}_$edge]
          puts $file [join [list $clock_slew [string trim $load] [get_full_name $port] $edge [format %.5f $arrival] [format %.5f $slew]] \t]
        }
      }
    }
  }
}
dict for {side file} $arcs {
  close $file
}

# The top drives the clock pin with one of the clock buffers, whose delay and slew the view takes from a
# lumped load, while the pin's net has 0.7 to 0.8 kOhm of wire ahead of its first buffers: the driver is
# faster into the routed net than into the lumped pin. The register clocks are measured here for ideal
# ramps at the pin and with each clock buffer driving the routed net from several input slews, without
# derates; flow/view_tables.py finds the pin capacitance at which each driver's delay and slew into it
# give the routed register clock, early and late, and writes the range that bounds them.
proc register_clock {pins side} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_${side}_rise]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
      error "[get_full_name $pin] has no $side clock arrival"
    }
    set total [expr {$total + $value}]
    incr count
  }
  return [format %.5f [expr {$total / $count}]]
}
# The placed tile's views, which CI writes, have an ideal clock and keep the pin's extracted range.
set file [open $sweep/clock.tsv w]
if {$source_db ne "final"} {
  puts $file "ideal"
  close $file
  exit
}
set register_pins [all_registers -edge_triggered -clock_pins]
if {[llength $register_pins] == 0} {
  error "the tile has no register clock pins"
}
set code [string toupper $corners]
puts $file "library\t$platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${code}_nldm_220122.lib.gz"
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  puts $file [join [list ramp $clock_slew [register_clock $register_pins min] [register_clock $register_pins max]] \t]
}
foreach cell $clock_buffers {
  foreach driver_slew {10 20 40} {
    set_driving_cell -lib_cell $cell -pin Y -input_transition $driver_slew [get_ports clk]
    puts $file [join [list driver $cell $driver_slew [register_clock $register_pins min] [register_clock $register_pins max]] \t]
  }
}
close $file

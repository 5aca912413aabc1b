proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable names no file"
  }
  if {![file readable $::env($variable)]} {
    error "$variable: $::env($variable) is missing"
  }
  return $::env($variable)
}

set corner [string toupper $::env(COMPARE_CORNER)]
set mode $::env(COMPARE_MODE)
if {$mode ni {flat view}} {
  error "COMPARE_MODE is $mode, not flat or view"
}
set out $::env(COMPARE_OUT)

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
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# the tile as its netlist and parasitics, or as the view under test
read_verilog [input_file COMPARE_TOP_NETLIST]
if {$mode eq "flat"} {
  read_verilog [input_file COMPARE_TILE_NETLIST]
} else {
  read_liberty [input_file COMPARE_VIEW]
}
link_design smu_top

set tiles {}
foreach tile [get_cells u_tile*] {
  lappend tiles [get_full_name $tile]
}
if {[llength $tiles] != 8} {
  error "[llength $tiles] tile instances instead of 8"
}
read_spef [input_file COMPARE_TOP_SPEF]
if {$mode eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile [input_file COMPARE_TILE_SPEF]
  }
}

# function constraints of the top with the tree built, read after the parasitics as in flat timing
set ::clock_tree_built 1
read_sdc [input_file COMPARE_SDC]
set_propagated_clock [all_clocks]

# The clock gates' SE pins are held at 0, as function mode holds them through scan_en. In shift mode
# scan_en is free, and holding the gates keeps the comparison of each tile's scan_en pin on its paths to
# the scan flops, which the view carries, since OpenSTA passes no clock edge through a gate whose SE is
# held at 1.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  error "no clock gate found"
}
foreach gate $gates {
  set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}

# Every pin is judged by the worst path through it. Vertex slack is not used: behind a view's output arc
# it read 62 ps more than the worst path through u_tile3/res_data[25] at SS, and at a flat tile's input
# it read 211.96 ps at u_tile2/hold1544/A, the only load of u_tile2/op_valid, where the worst hold path
# through that pin reads 159.03 ps (release 1.0 build, SS, function mode).
set data [open $out w]
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set direction [get_property $pin direction]
    set name [$pin port_name]
    if {$name eq "clk"} continue
    foreach {check side} {setup max hold min} {
      set worst ""
      set end [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
      if {$end ne ""} {
        set worst [sta::time_sta_ui [$end slack]]
      }
      if {$worst ne ""} {
        puts $data [join [list $tile $name $direction $check [format %.2f $worst]] \t]
      }
    }
  }
}
puts $data end
close $data

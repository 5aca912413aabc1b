set flow [file dirname [file normalize [info script]]]
set root [file dirname $flow]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $root/build/flow/$level
set design [dict get {tile smu_tile top smu_top} $level]
# threads are fixed per level, since runs repeat exactly only at one count: four for the tile, fourteen for
# the top, whose placement and routing are seven times the tile's and which runs after the tile's stages,
# one core short of the fifteen of the build machine
set_thread_count [dict get {tile 4 top 14} $level]

# the clock tree's buffers, which also drive the tiles' clock pins at the top, so that the tile's views
# bound their clock pin for each of them; the ECO's upsizing of clock drivers acts only at 240 ps of slew
# on a net without registers, beyond the 80 ps that the views allow at the tile's clock pin
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# routing layers: tiles end on M5, the top on M7, with M8 and M9 for its supplies
set signal_layers [dict get {tile M2-M5 top M2-M7} $level]
set clock_layers [dict get {tile M4-M5 top M4-M7} $level]

# libraries at the slow and fast corners, LVT ahead of SLVT
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
  set code [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                    OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                    SEQ_${vt}_${code}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
}
if {$level eq "top"} {
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $root/build/flow/tile/smu_tile_$corner.lib
  }
}

# physical views, read only when the stage starts from the netlist
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
if {$level eq "top"} {
  lappend lefs $platform/lef/fakeram_256x128.lef $root/build/flow/tile/smu_tile.lef
}

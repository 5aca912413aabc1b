# function constraints with scan_en left free, so that shift paths are timed and repaired too
read_sdc $root/constraints/${design}_func.sdc
# scan_en is static within either mode. Here it is timed against the mean arrival of each clock, as the
# shift constraints time it, so that its tree gets built and buffered and its hold is repaired at the
# registers of both clocks, and its setup, which only the 10 ns shift mode has, is left to the shift
# mode's timing at sign-off. With clk alone, the pclk registers' SE pins had no hold check in any stage.
proc free_scan_en {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
  if {[llength [get_clocks -quiet pclk]] > 0} {
    set_input_delay {*}[at_mean_arrival pclk] 0 -add_delay [get_ports scan_en]
  }
  set_false_path -setup -from [get_ports scan_en]
}
free_scan_en

source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# cells kept out of synthesis stay out of repair
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# routing layers of this level
set_routing_layers -signal $signal_layers -clock $clock_layers

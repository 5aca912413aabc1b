# function constraints with scan_en left free, so that shift paths are timed and repaired too
read_sdc $root/constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
# scan_en is static within either mode, so here it is timed from the clock edge: its tree gets built
# and buffered, and repair does not chase the function budget through every SE pin
set_input_delay -clock clk 0 [get_ports scan_en]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# cells kept out of synthesis stay out of repair
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# routing layers of this level
set_routing_layers -signal $signal_layers -clock $clock_layers

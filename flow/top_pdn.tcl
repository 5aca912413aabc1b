source [file dirname [info script]]/load.tcl
read_db $build/floorplan.odb

# supplies of the cells, the banks and the tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps for the cells and over the banks, then the M8/M9 mesh that feeds everything
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# M8 straps of 0.544 um keep the M6 landings of the M5 to M8 via stacks under the deck's 640 nm vertical
# width (M6.W.2), and a pitch of 5.4 um puts a VDD strap within 0.4 um of every tile's middle, where the
# drop of a whole tile is read (20.7 mV on a 21.6 um pitch, top-route-c)
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 5.128
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.08}

# tiles: the M8 straps land on the tiles' M5 straps, leaving M6 and M7 over them to the crossbar routes
# The halo is 1 um inside the rows' 2 um cut, so that the core's M5 straps reach past the rail next to
# a tile. With 2 um the rail's vias were dropped (PDN-0195) and the row below each southeast tile was fed
# along its rails alone, 110 mV down at its west end.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells smu_tile -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen

# the grid must be in one piece before any cell is placed
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb

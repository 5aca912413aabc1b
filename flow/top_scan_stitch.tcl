# The top's scan stitch stage: the chains as in the tile, then a tie cell for each tie load.
# Synthesis maps the constants of each module to one tie cell (hilomap -singleton), so a tie could drive
# loads across the die: on the ee4f1b6 build the walker's TIELO reached 25 pins over 284 um of wire, 390 ps
# of slew at FF, which no repair took up. repair_tie_fanout gives each load a tie of its own beside it.
# It runs here, after global placement, since it places each tie at its load: in the floorplan the loads
# had no place yet, the ties stood in the die's corner off the rails, and the grid check stopped on them
# (PSM-0069). Global placement thus reads the netlist that synthesis gave, and the placement stage's
# legalization moves the ties into rows. The tile's netlist has no tie cell.
source [file dirname [info script]]/scan_stitch.tcl

foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie] 0]
}
set ties 0
set loads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {TIE*_ASAP7_75t_*} [[$inst getMaster] getName]]} continue
  incr ties
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    set count [expr {[llength [$net getITerms]] - 1}]
    if {$count != 1} {
      error "tie cell [$inst getName] drives $count loads after repair_tie_fanout"
    }
    incr loads
  }
}
puts "ties: $ties tie cells, $loads with one load each"
global_connect
write_db $build/scan_stitch.odb

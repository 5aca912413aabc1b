source [file dirname [info script]]/load.tcl
read_db $build/legal.odb
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]

# fill the empty sites with each row's own threshold flavour, then the final views of the layout
set fillers {}
foreach vt {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v

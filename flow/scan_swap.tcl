source [file dirname [info script]]/load.tcl
read_db $build/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# every DFFHQN becomes the SDFH of the same drive and Vt; SE joins scan_en now, SI is stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH"

write_db $build/scan.odb

# Patch stage: the misses that the ECO stage leaves on its routed database are repaired in place and only
# the nets of the new and changed cells are routed, so the standing wires and their timing stay. Each pass
# runs in a session of its own and starts from the route of the pass before; the pass that finds nothing
# to repair, or the last one, writes patch.odb.
set flow [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set build [file dirname $flow]/build/flow/$level
file delete -force $build/patch.odb
foreach name [glob -nocomplain $build/patch_*.odb $build/patch_*.log] { file delete $name }

set passes 3
set source eco
for {set pass 1} {$pass <= $passes} {incr pass} {
  puts "patch: pass $pass on $source.odb"
  set last [expr {$pass == $passes ? 1 : 0}]
  exec env FLOW_LEVEL=$level FLOW_PATCH_SOURCE=$source FLOW_PATCH_PASS=$pass FLOW_PATCH_LAST=$last \
    openroad -no_init -exit $flow/patch_pass.tcl > $build/patch_$pass.log 2>@1
  puts [exec grep {^patch:} $build/patch_$pass.log]
  if {[file exists $build/patch.odb]} {
    puts "patch: done after pass $pass"
    exit
  }
  if {![file exists $build/patch_$pass.odb]} { error "patch: pass $pass wrote neither patch.odb nor patch_$pass.odb" }
  set source patch_$pass
}
error "patch: no pass wrote patch.odb"

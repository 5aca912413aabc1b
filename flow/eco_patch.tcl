# Patch stage: the misses that the ECO stage leaves on its routed database are repaired in place and only
# the nets of the new and changed cells are routed, so the standing wires and their timing stay. Each pass
# runs in a session of its own and starts from the route of the pass before; the pass that finds nothing
# to repair, or the last one, writes patch.odb.
# Among the standing wires the router can find a pin without access point on a cell that the repair did
# not touch, and stops with DRT-1231 (release-1.2 build, pass 1: u_walker/qry_desc[168]'s D pin, eight
# minutes into the route). The pass then runs again with the wires of the nets of that cell and of the
# cells that touch it taken up too, from the third attempt also of those within 2 um more an attempt, up
# to five times.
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
  set release {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {
      exec env FLOW_LEVEL=$level FLOW_PATCH_SOURCE=$source FLOW_PATCH_PASS=$pass FLOW_PATCH_LAST=$last \
        FLOW_PATCH_RELEASE=[join $release " "] FLOW_PATCH_RADIUS=[expr {2.0 * max(0, $attempt - 2)}] openroad -no_init -exit $flow/patch_pass.tcl > $build/patch_$pass.log 2>@1
    } message]} break
    set file [open $build/patch_$pass.log]
    set text [read $file]
    close $file
    if {$attempt > 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "patch: pass $pass stopped ($message), see $build/patch_$pass.log"
    }
    file rename -force $build/patch_$pass.log $build/patch_${pass}_attempt_$attempt.log
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    puts "patch: pass $pass, attempt $attempt stopped with DRT-1231 at $pin; the wires of $cell's nets go too"
    if {$cell ni $release} { lappend release $cell }
  }
  puts [exec grep {^patch:} $build/patch_$pass.log]
  if {[file exists $build/patch.odb]} {
    puts "patch: done after pass $pass"
    exit
  }
  if {![file exists $build/patch_$pass.odb]} { error "patch: pass $pass wrote neither patch.odb nor patch_$pass.odb" }
  set source patch_$pass
}
error "patch: no pass wrote patch.odb"

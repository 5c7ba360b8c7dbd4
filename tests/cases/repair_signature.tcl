# The guard on rsz::repair_setup's argument order: it passes the installed OpenROAD and stops on
# another version, on a repair_timing that passes two arguments the other way round, and on one that
# no longer calls rsz::repair_setup.
source flow/repair_setup.tcl
set body [info body repair_timing]
set version [ord::openroad_version]
set failed 0
proc expect {name version body text} {
  if {[catch {check_repair_setup_signature $version $body} message]} {
    if {[string first $text $message] < 0} {
      puts "$name: stopped without '$text': $message"
      incr ::failed
    } else {
      puts "$name: stopped"
    }
  } else {
    puts "$name: accepted"
    incr ::failed
  }
}
if {[catch {check_repair_setup_signature $version $body} message]} {
  puts "installed: stopped: $message"
  incr failed
} else {
  puts "installed: accepted, OpenROAD $version"
}
expect other_version 25Q4 $body "this is 25Q4"
regsub {\$skip_pin_swap \$skip_gate_cloning} $body {$skip_gate_cloning $skip_pin_swap} swapped
if {$swapped eq $body} {
  puts "swapped: the installed body has no skip_pin_swap before skip_gate_cloning"
  incr failed
}
expect swapped $version $swapped "not the arguments"
regsub -all {rsz::repair_setup } $body {rsz::repair_setup_v2 } renamed
expect no_call $version $renamed "no longer calls"
if {$failed} {
  puts "repair_signature: $failed cases wrong"
  exit 1
}
puts "repair_signature: every case as expected"

source [file dirname [info script]]/lef.tcl
source [file dirname [info script]]/../tools/pnr_hooks.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
read_db $build/9_droute.odb

set report $build/reports/droute.rpt
proc count_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
set violations [count_violations $build/reports/droute_drc.rpt]

# FURTHER PASSES
# A level may route its remaining violations again, each pass a fresh start of the router on
# the routed wires, in a session of its own after the first route. With its channel mouths kept
# free the top's first route stood at about 1,000 violations from its sixth round to its
# twelfth. Passes of eight rounds in a new session took the mended 1,236 to 66, 48 and 23,
# while the same passes in the first route's session stopped near 600.
lassign [split $::env(FLOW_ROUTING_LAYERS) -] bottom top
set options [list -droute_end_iter 8]
if {[info exists ::env(FLOW_ROUTER_SPREAD)] && $::env(FLOW_ROUTER_SPREAD)} {
  lappend options -spread_off_track
}
if {[info exists ::env(FLOW_ROUTER_PASSES)]} {
  for {set pass 1} {$pass <= $::env(FLOW_ROUTER_PASSES) && $violations > 0} {incr pass} {
    set began [clock seconds]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$options \
      -output_drc $build/reports/droute_drc.rpt -verbose 1
    set violations [count_violations $build/reports/droute_drc.rpt]
    set file [open $report a]
    puts $file "router violations after further pass $pass, [expr {[clock seconds] - $began}] s: $violations"
    close $file
  }
}

# MENDING
if {$violations > 0} {
  set mended [clock seconds]
  mend_route_markers
  file delete $build/reports/droute_drc.rpt
  check_routing $build/reports/droute_drc.rpt
  set violations [count_violations $build/reports/droute_drc.rpt]
  set file [open $report a]
  puts $file "router violations after mending, [expr {[clock seconds] - $mended}] s: $violations"
  close $file
}

write_db $build/9_mended.odb
set file [open $report a]
puts $file "router violations: $violations"
close $file

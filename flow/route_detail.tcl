source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../tools/pnr_hooks.tcl
source [file dirname [info script]]/report_stage.tcl
set build $::env(FLOW_BUILD)
read_db $build/8_groute.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set report $build/reports/droute.rpt
file delete $report
set start [clock seconds]

# DETAILED ROUTE
# A level may bound the router's rounds, so that a crowded first pass ends in a known time with
# its violations counted.
lassign [split $::env(FLOW_ROUTING_LAYERS) -] bottom top
set rounds {}
if {[info exists ::env(FLOW_ROUTER_ROUNDS)]} {
  set rounds [list -droute_end_iter $::env(FLOW_ROUTER_ROUNDS)]
}
# A level may let wires slide off the tracks where they crowd. On the top's first pass the
# router stood at about 1,000 violations from its sixth round on, at the mouth of the channel
# between slices 5 and 6; routed again with wires off the tracks, it fell to 769 in three rounds.
if {[info exists ::env(FLOW_ROUTER_SPREAD)] && $::env(FLOW_ROUTER_SPREAD)} {
  lappend rounds -spread_off_track
}
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$rounds \
  -output_drc $build/reports/droute_drc.rpt -verbose 1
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
set file [open $report a]
puts $file "== detailed route, [expr {[clock seconds] - $start}] s"
puts $file "router violations after its rounds: $violations"
close $file

# MENDING
# Markers that the rounds leave are mended on the routed wires, and the layout is checked again
# from scratch, so that the count below is the layout's and not the router's last round.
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

# The database is written before extraction, which drops the router's patches.
write_db $build/9_droute.odb

set file [open $report a]
puts $file "router violations after the first route: $violations"
close $file

# UNROUTED NETS
# A signal net with two or more pins and no wire is counted, so that the landing check can fail
# on it.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set file [open $report a]
puts $file "unrouted nets: [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
  puts $file "  $name"
}
close $file

# Every scene reads the one extraction, since the kit has a single set of rules. Extraction
# refuses a layout with shorts. The stage then ends with the refusal in its report and no routed
# timing, which the landing gate counts as a miss.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  set file [open $report a]
  puts $file "extraction refused: $message"
  close $file
} else {
  write_spef $build/reports/routed.spef
  read_spef $build/reports/routed.spef
  stage_report $report "routed, extracted" [hold_buffers $build/reports/hold_buffers.txt]
  clock_report $report "routed, extracted"
  report_checks -scenes [lindex $scenes 0] -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -scenes [lindex $scenes 1] -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

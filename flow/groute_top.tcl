source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/groute_use.tcl
set build $::env(FLOW_BUILD)
read_db $build/6_dplace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# Capacity is not reduced on any layer, so overflow here is a lower bound for detailed routing.
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)
tee -variable output [list global_route -allow_congestion -verbose \
  -congestion_report_file $build/reports/groute_congestion.rpt]
puts $output
write_guides $build/reports/groute.guide
write_def $build/reports/groute.def

# REGIONS
# Each slice cedes the third of its M6 along the spine edge, the bottom of a north copy (R0) and
# the top of a south copy (MX). The spine lies between the rows.
set slices {}
set spine_low 0.0
set spine_high [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kva_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] / double($dbu)}]
  set x_high [expr {[$box xMax] / double($dbu)}]
  set y_low [expr {[$box yMin] / double($dbu)}]
  set y_high [expr {[$box yMax] / double($dbu)}]
  set third [expr {($y_high - $y_low) / 3}]
  if {[$inst getOrient] eq "MX"} {
    lappend slices [list [$inst getName] $x_low $x_high [expr {$y_high - $third}] $y_high]
    set spine_low [expr {max($spine_low, $y_high)}]
  } else {
    lappend slices [list [$inst getName] $x_low $x_high $y_low [expr {$y_low + $third}]]
    set spine_high [expr {min($spine_high, $y_low)}]
  }
}

# TRACK USE
# Wires are counted where they cross lines across each band, at a quarter, half and three
# quarters of the slice, and across the spine at each slice's middle and at each channel.
set guides [read_guides $build/reports/groute.guide]
set report [open $build/reports/groute_top.rpt w]
puts $report [overflow_table $output]
puts $report ""
puts $report [format "%-30s %-5s %8s %7s %7s %6s" region layer "x um" wires free "use %"]
foreach slice [lsort -index 0 $slices] {
  lassign $slice name x_low x_high low high
  foreach share {0.25 0.5 0.75} {
    set x [expr {$x_low + $share * ($x_high - $x_low)}]
    set wires [count_crossings $guides M6 $x $low $high]
    set free [free_tracks $block M6 $x $low $high]
    puts $report [format "%-30s %-5s %8.1f %7d %7d %6.1f" "band $name" M6 $x $wires $free [expr {100.0 * $wires / $free}]]
  }
}
set lines {}
foreach slice $slices {
  lassign $slice name x_low x_high
  lappend lines [format %.1f [expr {($x_low + $x_high) / 2}]] [format %.0f [expr {$x_low - 6.0}]] \
    [format %.0f [expr {$x_high + 6.0}]]
}
foreach x [lsort -real -unique $lines] {
  foreach layer {M4 M6} {
    set wires [count_crossings $guides $layer $x $spine_low $spine_high]
    set free [free_tracks $block $layer $x $spine_low $spine_high]
    puts $report [format "%-30s %-5s %8.1f %7d %7d %6.1f" [format "spine (%.1f-%.1f)" $spine_low $spine_high] $layer $x $wires $free \
      [expr {100.0 * $wires / $free}]]
  }
}
close $report

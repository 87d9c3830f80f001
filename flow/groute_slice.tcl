source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/groute_use.tcl
set build $::env(FLOW_BUILD)
read_db $build/6_dplace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# GLOBAL ROUTE
# Capacity is not reduced on any layer, so overflow here is a lower bound for detailed routing.
# The ceded band's M6 is closed by the blockages that the grid step left.
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)
tee -variable output [list global_route -allow_congestion -verbose \
  -congestion_report_file $build/reports/groute_congestion.rpt]
puts $output
write_guides $build/reports/groute.guide
write_def $build/reports/groute.def

# TRACK USE
# Wires are counted where they cross a line across each region, from the route guides: M6 over
# the SRAM columns (the bank crossbar) and in the band, where none may run.
set band_top [expr {[$die yMax] / 3.0 / $dbu}]
set height [expr {[$die yMax] / double($dbu)}]
set width [expr {[$die xMax] / double($dbu)}]
set guides [read_guides $build/reports/groute.guide]
set report [open $build/reports/groute_slice.rpt w]
puts $report [overflow_table $output]
puts $report ""
puts $report [format "%-32s %-5s %8s %7s %7s %6s" region layer "x um" wires free "use %"]
foreach {region x low high} [list \
    "west SRAM columns" 25.0 $band_top $height \
    "centre" [expr {$width / 2}] $band_top $height \
    "east SRAM columns" [expr {$width - 25.0}] $band_top $height \
    "band" [expr {$width / 4}] 0.0 $band_top \
    "band" [expr {$width / 2}] 0.0 $band_top \
    "band" [expr {3 * $width / 4}] 0.0 $band_top] {
  set wires [count_crossings $guides M6 $x $low $high]
  set free [free_tracks $block M6 $x $low $high]
  puts $report [format "%-32s %-5s %8.1f %7d %7d %6.1f" "$region ([format %.1f $low]-[format %.1f $high])" M6 $x $wires $free \
    [expr {$free > 0 ? 100.0 * $wires / $free : 0.0}]]
}
close $report

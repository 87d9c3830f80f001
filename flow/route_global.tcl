source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report_stage.tcl
source [file dirname [info script]]/../tools/pnr_hooks.tcl
set build $::env(FLOW_BUILD)
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

set report $build/reports/groute.rpt
file delete $report
set start [clock seconds]

# GLOBAL ROUTE
# M1 carries only the cells' pins and rails. The ceded band's M6 is closed by the blockages
# that the grid step left, so no slice signal can take it.
set_global_routing_layer_adjustment $::env(FLOW_ROUTING_LAYERS) $::env(FLOW_LAYER_ADJUSTMENT)
tee -variable output [list global_route -allow_congestion -verbose -congestion_iterations 100 \
  -congestion_report_file $build/reports/groute_congestion.rpt]
set file [open $report a]
puts $file "== global route, [expr {[clock seconds] - $start}] s"
foreach line [split $output "\n"] {
  if {[regexp {^(M[0-9]|Total)\s} $line] || [regexp {overflow|Overflow} $line]} {
    puts $file $line
  }
}
close $file

estimate_parasitics -global_routing
stage_report $report "global route, before repair" [hold_buffers $build/reports/hold_buffers.txt]

# REPAIR ON GLOBAL ROUTES
# Wires are now known by layer, so setup and hold are mended once more, and the routes of the
# nets that the repair touched are updated. A level may skip this repair (FLOW_GROUTE_REPAIR=0).
# On the first design's top it took the worst setup slack from -412 to -739 ps and added
# 36,000 cells, since that top's misses came from its clock tree's skew. The re-pipelined top
# misses on its long crossings instead: on the landing build of 46936e4 they took 1.8 ns a
# millimetre through small repeaters against 0.33 for good wires, and its worst setup fell from
# met after the tree to -169 ps at global route, so that top has the repair again.
set hold_cells [hold_buffers $build/reports/hold_buffers.txt]
if {![info exists ::env(FLOW_GROUTE_REPAIR)] || $::env(FLOW_GROUTE_REPAIR)} {
  # Buffering against crosstalk is left out where the level says so (FLOW_NOISE_REPAIR=0). On
  # the top of ci-build-8 it put 20,570 nets over and among the slices under edges of about
  # 71 ps, so the long crossings of the spine took a small buffer every 20 to 30 um and 1.1 to
  # 1.4 ns a millimetre, against 0.34 for repeaters on M6, and setup stayed 89 ps short.
  if {[info exists ::env(FLOW_NOISE_REPAIR)] && !$::env(FLOW_NOISE_REPAIR)} {
    skip_noise_repair
  }
  if {[info exists ::env(FLOW_AREA_PER_PERIOD)]} {
    set_repair_prices $::env(FLOW_AREA_PER_PERIOD)
  }

  # The sign-off reads up to 1.72 times the router's slew at the far end of a long wire, so the
  # level may aim slews lower here (FLOW_SLEW_AIM, ps), as the ECO does.
  if {[info exists ::env(FLOW_SLEW_AIM)]} {
    foreach mode $modes {
      set_mode $mode
      set_max_transition $::env(FLOW_SLEW_AIM) [current_design]
    }
    set_mode [lindex $modes 0]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  # A level may leave hold to the ECO on the extracted layout (FLOW_GROUTE_HOLD=0): on the
  # re-pipelined top, hold repair here took the hold buffers from 4.76% to 7.16% of cell area.
  if {![info exists ::env(FLOW_GROUTE_HOLD)] || $::env(FLOW_GROUTE_HOLD)} {
    set before [instance_names]
    repair_timing -hold -hold_margin 10
    set hold_cells [hold_buffers $build/reports/hold_buffers.txt [added_since $before]]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
}

# ANTENNAS
set violations [check_antennas -report_file $build/reports/antenna.rpt]
if {$violations > 0} {
  repair_antennas -ratio_margin 10
  check_placement -verbose
  set violations [check_antennas -report_file $build/reports/antenna.rpt]
}
set file [open $report a]
puts $file "antenna violations after repair: $violations"
close $file

estimate_parasitics -global_routing
stage_report $report "global route, repaired, [expr {[clock seconds] - $start}] s" $hold_cells
clock_report $report "global route"
report_checks -scenes [lindex $scenes 0] -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes [lindex $scenes 1] -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/8_groute.odb

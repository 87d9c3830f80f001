# ECO ON THE ROUTED LAYOUT
# Setup and hold are repaired on the extracted wires of the routed and mended layout, in rounds
# that route the touched nets again, extract again and are undone where they lose. A level
# that sets no rounds keeps its mended layout as it is.
set build $::env(FLOW_BUILD)
if {![info exists ::env(FLOW_ECO_ROUNDS)] || $::env(FLOW_ECO_ROUNDS) == 0} {
  file copy -force $build/9_mended.odb $build/9_eco.odb
  exit 0
}

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report_stage.tcl
source [file dirname [info script]]/../tools/pnr_hooks.tcl
read_db $build/9_mended.odb
set ::clock_tree_built 1

# The ECO times the ports tighter than their budgets where the level sets margins for it
# (constraints, FLOW MARGINS). The top sets none on the inputs' setup, which flat timing and
# sign-off read better than the flow, and 13 ps on the inputs' hold, which they read up to 18 ps
# worse, so that with the hold aim below the inputs are aimed 23 ps past their limit.
foreach kind {SETUP INPUT_HOLD HOLD} {
  if {[info exists ::env(FLOW_ECO_PORT_${kind}_MARGIN)]} {
    set ::env(FLOW_PORT_${kind}_MARGIN) $::env(FLOW_ECO_PORT_${kind}_MARGIN)
  }
}
read_modes
set_propagated_clock [all_clocks]

# The sign-off timer reads up to 1.72 times the router's slew at the far end of a long resistive
# wire (342 against 199 ps on a 152 um net of the top of top-close-2 b, the same SPEF read by
# both), so the ECO holds slews to FLOW_ECO_SLEW_LIMIT (ps) where the level sets it, 320 / 1.72.
if {[info exists ::env(FLOW_ECO_SLEW_LIMIT)]} {
  foreach mode $modes {
    set_mode $mode
    set_max_transition $::env(FLOW_ECO_SLEW_LIMIT) [current_design]
  }
  set_mode [lindex $modes 0]
}
if {[info exists ::env(FLOW_AREA_PER_PERIOD)]} {
  set_repair_prices $::env(FLOW_AREA_PER_PERIOD)
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

set report $build/reports/eco.rpt
file delete $report
set start [clock seconds]
set rules $platform/rcx_patterns.rules

proc count_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Extraction refuses a layout with router violations, so the ECO runs only on a clean one.
set violations [count_violations $build/reports/droute_drc.rpt]
if {$violations > 0} {
  set file [open $report a]
  puts $file "no ECO: the mended layout has $violations router violations"
  close $file
  write_db $build/9_eco.odb
  exit 0
}

# The timer reads extracted parasitics only through SPEF.
proc extract_for_timing {rules path} {
  extract_parasitics -ext_model_file $rules
  write_spef $path
  read_spef $path
}
extract_for_timing $rules $build/reports/eco.spef
stage_report $report "routed, before the ECO" [hold_buffers $build/reports/hold_buffers.txt]

# SLVT may make up at most 28% of the cells, by the specification. Where the layout comes within
# 1.5 points of that, the ECO picks no SLVT cell. The ECO's rounds moved the share by less than
# 1.0 point on the top (from 25.2% to 25.3% on 370876f, from 19.5% to 18.5% in top-close-2 b).
lassign [cell_census] cells slvt
if {100.0 * $slvt / $cells > 26.5} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
  set file [open $report a]
  puts $file [format "SLVT %.1f%% of cells before the ECO, so the ECO picks no SLVT cell" [expr {100.0 * $slvt / $cells}]]
  close $file
}

# Setup is aimed 5 ps past its limit, and hold FLOW_ECO_HOLD_AIM ps (5 unless the level sets it)
# at both corners, since flat timing and the sign-off read hold a few ps worse than this timing:
# on the top of top-fix-2 the sign-off read hold inside the top up to 8.2 ps worse at FF. Every
# round that gains is kept, and a narrow miss at the end may move the clocks of late registers.
# On the top of 59d07d2 three rounds took setup from -50.0 to -30.5 ps, about 10 ps a round.
set hold_aim [expr {[info exists ::env(FLOW_ECO_HOLD_AIM)] ? $::env(FLOW_ECO_HOLD_AIM) : 5}]
lassign [split $::env(FLOW_ROUTING_LAYERS) -] bottom top
set before [instance_names]
repair_routed_layout $::env(FLOW_ECO_ROUNDS) 5 $hold_aim $rules $bottom $top
set hold_cells [hold_buffers $build/reports/hold_buffers.txt [added_since $before]]

# The layout is checked again from scratch after the ECO's routing.
file delete $build/reports/droute_drc.rpt
check_routing $build/reports/droute_drc.rpt
set violations [count_violations $build/reports/droute_drc.rpt]

extract_for_timing $rules $build/reports/eco.spef
stage_report $report "after the ECO, [expr {[clock seconds] - $start}] s" $hold_cells
set file [open $report a]
puts $file "router violations after the ECO: $violations"
close $file
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set file [open $build/reports/droute.rpt a]
puts $file "router violations: $violations"
puts $file "unrouted nets: $unrouted"
close $file

write_db $build/9_eco.odb

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../tools/pnr_hooks.tcl
source [file dirname [info script]]/report_stage.tcl
set build $::env(FLOW_BUILD)
read_db $build/6_dplace.odb
read_modes
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
set_wire_rc -signal -layers {M4 M5}

set block [ord::get_db_block]
file mkdir $build/reports
set report $build/reports/cts.rpt
file delete $report
set start [clock seconds]

# TREE
# One tree from the clock multiplexer reaches the top's registers and the eight slice clock
# pins. The tree builder reads each slice's insertion from its timing view and clocks the slice
# pins that much earlier than the registers. The clock routes on M6 and M7 only, where its long
# wires are least resistive, and is estimated on M6. Estimated on M5 and routed on M4 to M7, the
# first tree read 620 ps of skew after global route against 310 ps before. Levels are kept
# alike on both sides of the clock gates, behind which most of the top's queues stand.
# Every path that missed setup on the routed top of 59d07d2 lost 80 to 160 ps to skew, its
# launching register's clock late and its capturing one's early, so the tree may spend up to
# 60 ps of skew where the data paths gain by it.
set_wire_rc -clock -layer M6
build_clock_tree 60 -root_buf BUFx16f_ASAP7_75t_R -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
detailed_placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $report "tree built, [expr {[clock seconds] - $start}] s"

# SLICE REGISTERS
# A slice's registers are clocked its view's insertion after its clock pin. Midway between the
# view's shortest and longest tree path stands for them here; flat timing measures them.
set file [open $report a]
foreach scene [lrange $scenes 0 1] corner {slow fast} {
  set view [string map [list _slow.lib _$corner.lib] $::env(SLICE_LIB)]
  set stream [open $view]
  set text [read $stream]
  close $stream
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path in $view"
    }
    lappend paths $value
  }
  set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  set registers [clock_arrivals $scene]
  set mids [lmap item $registers {lindex $item 1}]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kva_slice"} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    lassign [lindex [clock_arrivals $scene [list $pin]] 0] name mid
    puts $file [format "%-11s %-28s pin %.1f ps, registers about %.1f ps (%+.1f from the top's mean)" \
      $scene [$inst getName] $mid [expr {$mid + $insertion}] [expr {$mid + $insertion - $mean}]]
  }
}
close $file
stage_report $report "tree built, before repair"

# REPAIR
repair_design
repair_timing -setup -setup_margin 10
set before [instance_names]
repair_timing -hold -hold_margin 10
file delete $build/reports/hold_buffers.txt
set hold_cells [hold_buffers $build/reports/hold_buffers.txt [added_since $before]]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_report $report "repaired, [expr {[clock seconds] - $start}] s"
stage_report $report "repaired" $hold_cells
report_checks -scenes [lindex $scenes 0] -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes [lindex $scenes 1] -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/7_cts.odb

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report_stage.tcl
set build $::env(FLOW_BUILD)
read_db $build/6_dplace.odb
read_modes
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
set report $build/reports/cts.rpt
file delete $report
set start [clock seconds]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, balanced to their clock pins and
# not to the registers they talk to. They are taken off before the tree and hung on it after.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [$inst getName]
    [$inst findITerm clk] disconnect
  }
}

# TREE
# Clock wires are estimated on M5, where the trunk runs, rather than with the platform's
# average clock wire, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Buffers of the tree from the clock port down to a net, or an empty list behind a clock gate.
proc ungated_path {net} {
  set path {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} {
          return $path
        }
      }
      return {}
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin sits at the far end of its macro's pin edge, away from the registers.
# It gets a buffer of its own beside the tree buffer of the ungated tree whose arrival, with
# that buffer, the wire and a second buffer at the pin, comes nearest to the registers' mean
# arrival at both corners, so that the tree's own branches keep their load. The second buffer
# keeps the slew at the SRAM's heavy clock pin within the clock limit. On the routed slice the
# two buffers took about 50 ps (24 ps fast) and the wire 0.45 ps a micron at both corners. A
# long wire does not speed up at the fast corner as the cells do, so the worse corner decides.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean {}
foreach corner {slow fast} scene [lrange $scenes 0 1] {
  set registers [clock_arrivals $scene]
  dict set mean $corner [expr {[tcl::mathop::+ {*}[lmap item $registers {lindex $item 1}]] / [llength $registers]}]
}
set tree {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [llength [ungated_path [[$inst findITerm Y] getNet]]]} {
    set output [list [get_pins "[$inst getName]/Y"]]
    lappend tree [list $inst [lindex [clock_arrivals [lindex $scenes 0] $output] 0 1] [lindex [clock_arrivals [lindex $scenes 1] $output] 0 1]]
  }
}
set hung 0
foreach name $rams {
  set ram [$block findInst $name]
  set pin [$ram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set chosen ""
  foreach item $tree {
    lassign $item inst slow fast
    lassign [$inst getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
    set error [expr {max(abs($slow + 50.0 + 0.45 * $distance - [dict get $mean slow]), \
      abs($fast + 24.0 + 0.45 * $distance - [dict get $mean fast]))}]
    if {$chosen eq "" || $error < $best} {
      set chosen $inst
      set best $error
      set chosen_distance $distance
    }
  }
  lassign [$chosen getLocation] bx by
  $pin connect [[$chosen findITerm Y] getNet]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [list [get_pins "$name/clk"]] \
    -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
    -buffer_name ram_clock_buffer -net_name ram_clock
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [list [get_pins "$name/clk"]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ram_clock_driver -net_name ram_clock_pin
  puts [format "SRAM %s from %s, %.1f um away" $name [$chosen getName] $chosen_distance]
  incr hung
}
if {$hung != 8} {
  error "hung $hung SRAMs on the tree, expected 8"
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $report "tree built, [expr {[clock seconds] - $start}] s"
stage_report $report "tree built, before repair"

# REPAIR
# Setup at the slow corner and hold at both, with a hold margin for what the top's flat timing
# loses against the slice alone. Hold repair keeps the setup margin too, since its buffers at
# the SRAM data pins, which every path to them crosses, had left 7 ps of routed setup slack;
# with 15 to 25 ps kept the routed slice had 31 to 37 ps.
repair_design
repair_timing -setup -setup_margin 20
set before [instance_names]
repair_timing -hold -hold_margin 10 -setup_margin 20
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

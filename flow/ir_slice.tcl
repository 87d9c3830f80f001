source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/activity.tcl
set reports $::env(IR_REPORTS)
read_db $::env(IR_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supply 0.63
set share 0.5
set scale 1.25

# SUPPLY PINS
# Cells whose supply pins reach no net draw no current in the analysis. They are counted for
# the report and joined here, in this session only.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      break
    }
  }
}
global_connect

# PARASITICS
# The finish stage writes the routed slice's extraction beside its database.
set spef [file dirname $::env(IR_DB)]/reports/final.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ACTIVITY
# The slice bench's workload run on this database's netlist gives every pin its activity.
set activity [read_net_activity $::env(IR_ACTIVITY) kva_slice_tb/dut clk]
tee -variable annotation {report_activity_annotation}
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set annotated [expr {100.0 * [dict get $activity pins] / ([dict get $activity pins] + $unannotated)}]

# POWER PER INSTANCE
# Each SRAM counts at its planned figure in place of its Liberty power, and every instance at
# 1.25 times its power.
set sram_power [dict create fakeram_256x64 3.5e-3 fakeram_256x128 6.0e-3]
set scene [sta::cmd_scene]
set cell_power 0.0
set macro_power 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $sram_power $master]} {
    set power [dict get $sram_power $master]
    set macro_power [expr {$macro_power + $power}]
  } else {
    set power [lindex [sta::instance_power $inst $scene] 3]
    set cell_power [expr {$cell_power + $power}]
  }
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$scale * $power}]
}
set workload [expr {$cell_power + $macro_power}]

# SOURCES
# The top feeds the slice through its M7 straps, 0.544 um wide on a 10.8 um pitch, where they
# cross the slice's M6 straps. Their phase differs from copy to copy, so the run takes the
# top's own strap offsets from the slice's origin.
set m6 [[ord::get_db_tech] findLayer M6]
set m7_pitch 10.8
set m7_width 0.544
set m7_centre [dict create VDD 2.272 VSS 3.296]
set points [dict create VDD 0 VSS 0]
foreach net {VDD VSS} {
  set file [open $reports/ir_$net.loc w]
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set x_low [expr {[$box xMin] / double($dbu)}]
      set x_high [expr {[$box xMax] / double($dbu)}]
      for {set x [dict get $m7_centre $net]} {$x < $x_high} {set x [expr {$x + $m7_pitch}]} {
        if {$x > $x_low} {
          puts $file [format "%.3f, %.3f, %.3f, %.2f" $x $y $m7_width $volts]
          dict incr points $net
        }
      }
    }
  }
  close $file
}

# ANALYSIS
# The solver's total power is read back, so that a power it did not take fails the run.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set solved {}
foreach net {VDD VSS} {
  tee -variable output [list analyze_power_grid -net $net -vsrc $reports/ir_$net.loc \
    -voltage_file $reports/ir_$net.csv]
  puts $output
  regexp {Total power\s*:\s*(\S+)} $output -> power
  dict set solved $net $power
}

# DROP BY AREA
# The ceded band is the third of the slice along the spine edge, where only every other M6
# strap pair crosses.
set band_top [expr {[$die yMax] / 3.0 / $dbu}]
set worst_share 0.0
set rows {}
set spots {}
foreach net {VDD VSS} {
  set worst [dict create band 0.0 rest 0.0]
  set where [dict create band - rest -]
  set pins [dict create band 0 rest 0]
  set drops {}
  set file [open $reports/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set area [expr {$y < $band_top ? "band" : "rest"}]
    dict incr pins $area
    lappend drops [list $drop $inst $x $y]
    if {$drop > [dict get $worst $area]} {
      dict set worst $area $drop
      dict set where $area "$inst ($x, $y)"
    }
  }
  close $file
  foreach area {band rest} {
    set drop [dict get $worst $area]
    set at_workload [expr {100.0 * $drop / $supply / $scale}]
    set worst_share [expr {max($worst_share, $at_workload)}]
    lappend rows [format "%-4s %-5s %9.3f %11.3f %11.3f %8d  %s" $net $area [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] \
      $at_workload [dict get $pins $area] [dict get $where $area]]
  }
  foreach spot [lrange [lsort -real -decreasing -index 0 $drops] 0 4] {
    lassign $spot drop inst x y
    lappend spots [format "  %-4s %9.3f  %s (%s, %s)" $net [expr {1e3 * $drop}] $inst $x $y]
  }
}

set report [open $reports/ir_slice.rpt w]
puts $report [format "database               %s" $::env(IR_DB)]
puts $report [format "activity               %s, %.0f ns, %.1f%% of pins annotated, %d nets not in the database" \
  $::env(IR_ACTIVITY) [dict get $activity duration_ns] $annotated [dict get $activity missing]]
puts $report [format "parasitics             %s" $parasitics]
puts $report [format "corner                 slow (SS), %.2f V" $supply]
puts $report [format "workload power         %7.2f mW (cells %.2f, SRAMs %.2f)" [expr {1e3 * $workload}] [expr {1e3 * $cell_power}] [expr {1e3 * $macro_power}]]
puts $report [format "analysed power         %7.2f mW (%.2f times the workload)" [expr {1e3 * $scale * $workload}] $scale]
puts $report [format "supply                 %7.3f V, fed where the top's M7 straps cross (VDD %d points, VSS %d)" $supply [dict get $points VDD] [dict get $points VSS]]
puts $report [format "solved power           %7.2f mW on VDD, %.2f on VSS" [expr {1e3 * [dict get $solved VDD]}] [expr {1e3 * [dict get $solved VSS]}]]
puts $report [format "unconnected supplies   %7d instances in the database, joined for this run" $unconnected]
puts $report [format "band                   0 to %.2f um" $band_top]
puts $report ""
puts $report [format "%-4s %-5s %9s %11s %11s %8s  %s" rail area "worst mV" "% analysed" "% workload" pins "worst pin"]
puts $report [join $rows "\n"]
puts $report ""
puts $report "worst pins (mV at the analysed power)"
puts $report [join $spots "\n"]
puts $report ""
set verdict [expr {$worst_share <= $share ? "pass" : "MISS"}]
puts $report [format "slice's own drop       %7.3f %% of the supply at the workload power, share %.2f %%: %s" $worst_share $share $verdict]
close $report

foreach net {VDD VSS} {
  if {abs([dict get $solved $net] - $scale * $workload) > 0.01 * $scale * $workload} {
    error "the solver took [dict get $solved $net] W on $net, not [expr {$scale * $workload}] W"
  }
}
if {$annotated < 95.0} {
  error [format "only %.1f%% of the pins have the workload's activity" $annotated]
}

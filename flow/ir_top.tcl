source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/activity.tcl
set reports $::env(IR_REPORTS)
read_db $::env(IR_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# The kit gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supply 0.63
set share 1.9
set slice_share 0.5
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
# Extraction refuses a top that still has router violations, so its wires are then estimated
# from placement.
set spef [file dirname $::env(IR_DB)]/reports/final.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ACTIVITY
# The top bench's workload window, run on this database's netlist, gives the top's pins their
# activity.
set activity [read_net_activity $::env(IR_ACTIVITY) kva_top_tb/dut clk]
tee -variable annotation {report_activity_annotation}
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set annotated [expr {100.0 * [dict get $activity pins] / ([dict get $activity pins] + $unannotated)}]

# SLICE FIGURES
# Each slice counts at the workload power of its own run, SRAMs included, which is busier than
# a slice's share of the top's workload. Its own worst drop, from the same run, adds to the drop
# at its pins.
set file [open $::env(IR_SLICE_REPORT)]
set slice_text [read $file]
close $file
regexp {workload power\s+(\S+) mW} $slice_text -> slice_mw
set slice_power [expr {1e-3 * $slice_mw}]
set slice_drop [dict create VDD 0.0 VSS 0.0]
foreach net {VDD VSS} {
  foreach {line drop} [regexp -all -inline -line "^$net +\\S+ +(\\S+)" $slice_text] {
    dict set slice_drop $net [expr {max([dict get $slice_drop $net], 1e-3 * $drop)}]
  }
}

# POWER PER INSTANCE
# Every instance counts at 1.25 times its power.
set scene [sta::cmd_scene]
set cell_power 0.0
set macro_power 0.0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "kva_slice"} {
    set power $slice_power
    set macro_power [expr {$macro_power + $power}]
  } else {
    set power [lindex [sta::instance_power $inst $scene] 3]
    set cell_power [expr {$cell_power + $power}]
  }
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$scale * $power}]
}
set workload [expr {$cell_power + $macro_power}]

# BUMPS
# The chip's bumps stand on a 50 um array from (9.35, 40), VDD and VSS in a checkerboard with VDD
# first, so that a column of bumps passes within 2.6 um of every slice's middle. Each bump feeds
# its rail's M9 straps whose middle lies under its 16 um pad, at every
# crossing with an M8 strap of the rail there. Each crossing is a source of its own, written
# small enough to hold that node alone, since a larger square takes in more of the grid than
# the pad reaches.
set straps [dict create]
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    dict set straps $net/$layer {}
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend straps $net/$layer [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

set pitch 50.0
set pad 16.0
set bumps [dict create VDD 0 VSS 0]
set points [dict create VDD 0 VSS 0]
set empty 0
set files [dict create VDD [open $reports/ir_VDD.loc w] VSS [open $reports/ir_VSS.loc w]]
set column 0
for {set x 9.35} {$x + $pad / 2 <= [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
  set row 0
  for {set y 40.0} {$y + $pad / 2 <= [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set found 0
    foreach m9 [dict get $straps $net/M9] {
      lassign $m9 x_low y_low x_high y_high
      set middle [expr {($x_low + $x_high) / 2.0}]
      if {abs($middle - $x) > $pad / 2} {
        continue
      }
      foreach m8 [dict get $straps $net/M8] {
        lassign $m8 m8_x_low m8_y_low m8_x_high m8_y_high
        set crossing [expr {($m8_y_low + $m8_y_high) / 2.0}]
        if {abs($crossing - $y) <= $pad / 2 && $crossing > $y_low && $crossing < $y_high \
            && $middle > $m8_x_low && $middle < $m8_x_high} {
          puts [dict get $files $net] [format "%.3f, %.3f, %.3f, %.2f" $middle $crossing 0.01 $volts]
          dict incr points $net
          incr found
        }
      }
    }
    dict incr bumps $net
    if {$found == 0} {
      incr empty
    }
    incr row
  }
  incr column
}
foreach net {VDD VSS} {
  close [dict get $files $net]
}
if {$empty > 0} {
  error "$empty bumps have no strap crossing of their rail under their pad"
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
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kva_slice"} {
    lappend slices [$inst getName]
  }
}
set rows {}
set spots {}
set top_worst 0.0
set total_worst 0.0
set totals {}
foreach net {VDD VSS} {
  set worst [dict create]
  set where [dict create]
  set pins [dict create]
  foreach area [list "top cells" {*}$slices] {
    dict set worst $area 0.0
    dict set where $area -
    dict set pins $area 0
  }
  set drops {}
  set file [open $reports/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set area [expr {[dict exists $pins $inst] ? $inst : "top cells"}]
    dict incr pins $area
    if {$area eq "top cells"} {
      lappend drops [list $drop $inst $x $y]
    }
    if {$drop > [dict get $worst $area]} {
      dict set worst $area $drop
      dict set where $area "$inst ($x, $y)"
    }
  }
  close $file
  dict for {area drop} $worst {
    set top_worst [expr {max($top_worst, 100.0 * $drop / $supply / $scale)}]
    lappend rows [format "%-4s %-22s %9.3f %11.3f %11.3f %8d  %s" $net $area [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] \
      [expr {100.0 * $drop / $supply / $scale}] [dict get $pins $area] [dict get $where $area]]
  }
  foreach spot [lrange [lsort -real -decreasing -index 0 $drops] 0 4] {
    lassign $spot drop inst x y
    lappend spots [format "  %-4s %9.3f  %s (%s, %s)" $net [expr {1e3 * $drop}] $inst $x $y]
  }

  # A slice's cells see the drop at its pins and its own drop, the top's cells only the first.
  set pin_drop [tcl::mathfunc::max {*}[lmap slice $slices {dict get $worst $slice}]]
  set total [expr {$pin_drop + [dict get $slice_drop $net]}]
  set anywhere [expr {max($total, [dict get $worst "top cells"])}]
  set total_worst [expr {max($total_worst, 100.0 * $anywhere / $supply / $scale)}]
  lappend totals [format "%-4s %9.3f mV at the worst slice's pins + %.3f inside the slice = %.3f, top cells %.3f: %.3f%% at the workload power" \
    $net [expr {1e3 * $pin_drop}] [expr {1e3 * [dict get $slice_drop $net]}] [expr {1e3 * $total}] \
    [expr {1e3 * [dict get $worst "top cells"]}] [expr {100.0 * $anywhere / $supply / $scale}]]
}

set report [open $reports/ir_top.rpt w]
puts $report [format "database               %s" $::env(IR_DB)]
puts $report [format "activity               %s, %.0f ns, %.1f%% of pins annotated, %d nets not in the database" \
  $::env(IR_ACTIVITY) [dict get $activity duration_ns] $annotated [dict get $activity missing]]
puts $report [format "parasitics             %s" $parasitics]
puts $report [format "corner                 slow (SS), %.2f V" $supply]
puts $report [format "workload power         %7.2f mW (top cells %.2f, %d slices at %.2f)" [expr {1e3 * $workload}] \
  [expr {1e3 * $cell_power}] [llength $slices] $slice_mw]
puts $report [format "analysed power         %7.2f mW (%.2f times the workload)" [expr {1e3 * $scale * $workload}] $scale]
puts $report [format "supply                 %7.3f V, bumps VDD %d, VSS %d, %.0f um pitch, %.0f um pads, source points VDD %d, VSS %d" \
  $supply [dict get $bumps VDD] [dict get $bumps VSS] $pitch $pad [dict get $points VDD] [dict get $points VSS]]
puts $report [format "solved power           %7.2f mW on VDD, %.2f on VSS" [expr {1e3 * [dict get $solved VDD]}] [expr {1e3 * [dict get $solved VSS]}]]
puts $report [format "unconnected supplies   %7d instances in the database, joined for this run" $unconnected]
puts $report ""
puts $report [format "%-4s %-22s %9s %11s %11s %8s  %s" rail area "worst mV" "% analysed" "% workload" pins "worst pin"]
puts $report [join $rows "\n"]
puts $report ""
puts $report "worst top cells (mV at the analysed power)"
puts $report [join $spots "\n"]
puts $report ""
puts $report "worst cell of either level (mV at the analysed power)"
puts $report [join $totals "\n"]
puts $report ""
set verdict [expr {$top_worst <= $share ? "pass" : "MISS"}]
puts $report [format "top's own drop         %7.3f %% of the supply at the workload power, share %.2f %%: %s" $top_worst $share $verdict]
set verdict [expr {$total_worst <= $share + $slice_share ? "pass" : "MISS"}]
puts $report [format "either level           %7.3f %% of the supply at the workload power, limit %.2f %%: %s" $total_worst \
  [expr {$share + $slice_share}] $verdict]
close $report

foreach net {VDD VSS} {
  if {abs([dict get $solved $net] - $scale * $workload) > 0.01 * $scale * $workload} {
    error "the solver took [dict get $solved $net] W on $net, not [expr {$scale * $workload}] W"
  }
}
if {$annotated < 95.0} {
  error [format "only %.1f%% of the pins have the workload's activity" $annotated]
}
if {[llength $slices] != 8 || $slice_power <= 0.0 || [dict get $slice_drop VDD] <= 0.0 || [dict get $slice_drop VSS] <= 0.0} {
  error "the top has [llength $slices] slices, and the slice report gives $slice_power W and drops of $slice_drop V"
}

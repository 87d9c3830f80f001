source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/6_dplace.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supply 0.63
set budget 1.9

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

# POWER PER INSTANCE
# No workload activity exists yet, so inputs toggle at 0.1 a cycle and the tool carries that
# through the logic. Clocks are ideal, so the tree's own power is missing. Each slice counts at
# the workload power of its own run, SRAMs included, and every instance at 1.25 times its power.
set slice_report [file dirname $build]/kva_slice/reports/ir_slice.rpt
set file [open $slice_report]
set slice_text [read $file]
close $file
regexp {workload power\s+(\S+) mW} $slice_text -> slice_mw
set slice_power [expr {1e-3 * $slice_mw}]

set_power_activity -input -activity 0.1
set scale 1.25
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
# The chip's bumps stand on a 50 um array from (30, 40), VDD and VSS in a checkerboard with VDD
# first. Each feeds every node of its rail's M9 straps under its 16 um pad.
set pitch 50.0
set pad 16.0
set bumps [dict create VDD 0 VSS 0]
set files [dict create VDD [open $build/reports/ir_VDD.loc w] VSS [open $build/reports/ir_VSS.loc w]]
set column 0
for {set x 30.0} {$x + $pad / 2 <= [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
  set row 0
  for {set y 40.0} {$y + $pad / 2 <= [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    puts [dict get $files $net] [format "%.3f, %.3f, %.3f, %.2f" $x $y $pad $volts]
    dict incr bumps $net
    incr row
  }
  incr column
}
foreach net {VDD VSS} {
  close [dict get $files $net]
}

# ANALYSIS
# The solver's total power is read back, so that a power it did not take fails the run.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set solved {}
foreach net {VDD VSS} {
  tee -variable output [list analyze_power_grid -net $net -vsrc $build/reports/ir_$net.loc \
    -voltage_file $build/reports/ir_$net.csv]
  puts $output
  regexp {Total power\s*:\s*(\S+)} $output -> power
  dict set solved $net $power
}

# DROP BY AREA
# A slice's own drop, from its own run, adds to the drop at its pins.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kva_slice"} {
    lappend slices [$inst getName]
  }
}
set report [open $build/reports/ir_top.rpt w]
puts $report [format "workload power         %7.2f mW (top cells %.2f, %d slices at %.2f)" [expr {1e3 * $workload}] \
  [expr {1e3 * $cell_power}] [expr {round($macro_power / $slice_power)}] $slice_mw]
puts $report [format "analysed power         %7.2f mW (%.2f times the workload)" [expr {1e3 * $scale * $workload}] $scale]
puts $report [format "supply                 %7.3f V, bumps VDD %d, VSS %d, %.0f um pitch, %.0f um pads" $supply \
  [dict get $bumps VDD] [dict get $bumps VSS] $pitch $pad]
puts $report [format "solved power           %7.2f mW on VDD, %.2f on VSS" [expr {1e3 * [dict get $solved VDD]}] [expr {1e3 * [dict get $solved VSS]}]]
puts $report [format "unconnected supplies   %7d instances in the database, joined for this run" $unconnected]
puts $report ""
puts $report [format "%-4s %-22s %9s %11s %11s %6s  %s" rail area "worst mV" "% analysed" "% workload" pins "worst pin"]
foreach net {VDD VSS} {
  set worst [dict create]
  set where [dict create]
  set pins [dict create]
  foreach area [list "top cells" {*}$slices] {
    dict set worst $area 0.0
    dict set where $area -
    dict set pins $area 0
  }
  set file [open $build/reports/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set area [expr {[dict exists $pins $inst] ? $inst : "top cells"}]
    dict incr pins $area
    if {$drop > [dict get $worst $area]} {
      dict set worst $area $drop
      dict set where $area "$inst ($x, $y)"
    }
  }
  close $file
  dict for {area drop} $worst {
    puts $report [format "%-4s %-22s %9.3f %11.3f %11.3f %6d  %s" $net $area [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] \
      [expr {100.0 * $drop / $supply / $scale}] [dict get $pins $area] [dict get $where $area]]
  }

  set slice_drop 0.0
  foreach {line drop} [regexp -all -inline -line "^$net +\\S+ +(\\S+)" $slice_text] {
    set slice_drop [expr {max($slice_drop, 1e-3 * $drop)}]
  }
  set pin_drop [tcl::mathfunc::max {*}[lmap slice $slices {dict get $worst $slice}]]
  set total [expr {$pin_drop + $slice_drop}]
  puts $report [format "%-4s %-22s %9.3f %11.3f %11.3f" $net "slice pins + slice" [expr {1e3 * $total}] [expr {100.0 * $total / $supply}] \
    [expr {100.0 * $total / $supply / $scale}]]
}
puts $report ""
puts $report [format "budget %.2f%% at the workload power, which is %.3f%% at %.2f times it" $budget [expr {$budget * $scale}] $scale]
close $report

foreach net {VDD VSS} {
  if {abs([dict get $solved $net] - $scale * $workload) > 0.01 * $scale * $workload} {
    error "the solver took [dict get $solved $net] W on $net, not [expr {$scale * $workload}] W"
  }
}

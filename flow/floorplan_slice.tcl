source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

read_verilog $::env(FLOW_NETLIST)
link_design kva_slice
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE FROM THE SYNTHESIZED AREA
# Every D flop becomes a scan flop, and the tree, repair and taps add a share on top, so the
# outline is sized for 63% at the routed stage rather than at synthesis.
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$flops * (0.3645 - 0.2916)}]
set growth $::env(FLOW_CELL_GROWTH)
set routed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]
set core_target [expr {($macro_area + $routed_area) / 0.63}]

# Width over height is 1.4 for the die, with a margin of four rows all round the core.
set margin 1.08
set row 0.27
set site 0.054
set aspect 1.4
set height [expr {(4.8 * $margin + sqrt(23.04 * $margin * $margin - 5.6 * (4.0 * $margin * $margin - $core_target))) / 2.8}]
set rows [expr {int(ceil(($height - 2 * $margin) / $row))}]
set height [expr {$rows * $row + 2 * $margin}]
set sites [expr {int(ceil(($aspect * $height - 2 * $margin) / $site))}]
set width [expr {$sites * $site + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_right - $core_left) * ($core_top - [$core yMin] / double($dbu))}]

set report [open $build/reports/floorplan.rpt w]
puts $report [format "synthesized cells     %9.1f um2 (%d D flops)" $cell_area $flops]
puts $report [format "scan flop growth      %9.1f um2" $scan_area]
puts $report [format "routed cells (+%2.0f%%)   %9.1f um2" [expr {100 * $growth}] $routed_area]
puts $report [format "macros                %9.1f um2" $macro_area]
puts $report [format "die                   %9.3f x %.3f um" $width $height]
puts $report [format "core                  %9.1f um2" $core_area]
puts $report [format "utilization, synth    %9.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "utilization, routed   %9.1f %% (estimate)" [expr {100 * ($routed_area + $macro_area) / $core_area}]]

# SRAM COLUMNS
# Way 0 (banks 0 and 1) stands on the west and way 1 (banks 2 and 3) on the east, in three
# columns a side against the back edge: the two value macros, then the stacked key macros
# nearest the centre. The macros' pins are all on their left edge, so the west macros are
# mirrored to face east and the east ones face west, each pin edge with its own channel.
set channel 6.0
set ram_width 16.72
proc bank_of {inst} {
  if {![regexp {bank[^0-9]*([0-3])} [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  return $bank
}
proc grid_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Macro origins sit on the site grid in x and on a 2.16 um grid in y, where rows (0.27) and the
# M4 tracks of the macros' pins (0.048) meet. The upper key macro therefore stands 43.2 um
# above the lower one.
set key_step 43.2
set ram_bottom [grid_down [expr {$core_top - $key_step - 42.0}] 0 2.16]
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set bank [bank_of $inst]
    set column [expr {$bank % 2}]
    set y $ram_bottom
  } elseif {$master eq "fakeram_256x64"} {
    set bank [bank_of $inst]
    set column 2
    set y [expr {$ram_bottom + $key_step * (1 - $bank % 2)}]
  } else {
    continue
  }
  set offset [expr {$column * ($ram_width + $channel)}]
  if {$bank < 2} {
    set x [grid_down [expr {$core_left + $offset}] $core_left $site]
    set orient MY
  } else {
    set x [grid_down [expr {$core_right - $offset - $ram_width}] $core_left $site]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts $report [format "macro %-40s bank %d %-3s at %8.3f %8.3f" [$inst getName] $bank $orient $x $y]
  incr placed
}
if {$placed != 8} {
  error "found $placed SRAMs, expected 8"
}

# ROWS AND TAPS
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS ON THE SPINE EDGE
# Every signal pin is on the bottom edge, on M5. Chain i has its scan_in and scan_out at the
# foot of the i-th of sixteen strips, where its stitching starts and ends; the functional
# pins fill the other slots in the order request, control, result, west to east.
proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name 0]
}
set groups {
  {req_valid req_ready req_pipe req_fanin req_job req_key req_lanes}
  {cfg_valid cfg_write cfg_pipe cfg_addr cfg_wdata slice_id quiesce idle empty
   bist_en bist_start bist_done bist_fail clk rst_n scan_en test_mode}
  {res_valid res_ready res_pipe res_status res_count res_job res_key res_lanes}
}
set order [concat {*}$groups]
set scan_pins {}
set functional {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [port_key [$bterm getName]] base index
  if {$base in {scan_in scan_out}} {
    lappend scan_pins [list $index $base [$bterm getName]]
    continue
  }
  set rank [lsearch -exact $order $base]
  if {$rank < 0} {
    error "port [$bterm getName] has no place in the pin order"
  }
  lappend functional [list $rank $index [$bterm getName]]
}
set functional [lsort -integer -index 1 $functional]
set functional [lsort -integer -index 0 $functional]

set track 0.048
set first [grid_down [expr {$core_left + 1.0}] 0.012 $track]
set count [expr {[llength $functional] + [llength $scan_pins]}]
set step [expr {floor(($core_right - 1.0 - $first) / $count / $track) * $track}]
if {$step < 3 * $track} {
  error "spine edge too short for $count pins"
}
set slots {}
for {set i 0} {$i < $count} {incr i} {
  lappend slots [expr {$first + $i * $step}]
}
set taken {}
foreach pin [lsort -integer -index 0 $scan_pins] {
  lassign $pin index base name
  set want [expr {$core_left + ($index + ($base eq "scan_in" ? 0.45 : 0.55)) * ($core_right - $core_left) / 16.0}]
  set best -1
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $taken $i]} continue
    if {$best < 0 || abs([lindex $slots $i] - $want) < abs([lindex $slots $best] - $want)} {
      set best $i
    }
  }
  dict set taken $best $name
}
set next 0
foreach pin $functional {
  while {[dict exists $taken $next]} {
    incr next
  }
  dict set taken $next [lindex $pin 2]
}
dict for {slot name} $taken {
  place_pin -pin_name $name -layer M5 -location [list [lindex $slots $slot] 0.192] -pin_size {0.024 0.384}
}
puts $report [format "pins                  %9d on the bottom edge, %.3f um apart" $count $step]
close $report

write_db $build/1_floorplan.odb

source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

read_verilog $::env(FLOW_NETLIST)
link_design kva_top
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Two rows of four slices along a central spine, with 12 um channels between slices and 12 um
# margins at the die edge. The spine carries the request buses and the memory test wires.
set slice [$db findMaster kva_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set channel 12.0
set spine 35.0
set margin 1.08
set grid 0.432
proc grid_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc grid_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}
set pitch_x [grid_up [expr {$slice_width + $channel}] $grid]
set width [grid_up [expr {4 * $pitch_x + $channel}] $grid]
set height [expr {2 * $margin + [grid_up [expr {2 * $slice_height + $spine + 2 * $channel - 2 * $margin}] 0.27]}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# SLICES
# Slices 0 to 3 stand R0 in the north row and 4 to 7 mirrored (MX) in the south row, west to
# east, so that every spine edge faces the spine. Origins are on a grid of 0.432 um in x, where
# the slice's M5 pins meet the top's M5 tracks, and on the rows in y.
set south_y [grid_up $channel 0.27]
set north_y [grid_up [expr {$south_y + $slice_height + $spine}] 0.27]
set report [open $build/reports/floorplan.rpt w]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice} {
    continue
  }
  if {![regexp {slice[^0-9]*([0-7])} [$inst getName] -> index]} {
    error "no slice index in [$inst getName]"
  }
  set x [grid_up [expr {$channel + ($index % 4) * $pitch_x}] $grid]
  if {$index < 4} {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts $report [format "slice %-24s %-2s at %8.3f %8.3f" [$inst getName] $orient $x $y]
  incr placed
}
if {$placed != 8} {
  error "found $placed slices, expected 8"
}
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y
puts $report [format "die                   %9.3f x %.3f um" $width $height]
puts $report [format "slice                 %9.3f x %.3f um" $slice_width $slice_height]
puts $report [format "spine                 %9.3f to %.3f um" $spine_low $spine_high]

cut_rows -halo_width_x 1.0 -halo_width_y 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Slots on the south edge are 0.144 um apart on M5. The scan ports of the south slices and of
# the top's own chains take the slots nearest where their chains start and end, and the pipe and
# result ports fill the middle of the edge pipe by pipe, with the clock and reset between pipes
# 1 and 2. The north slices' scan ports stand on the north edge above their slice, and the TAP
# and scan control on the west edge at the spine.
proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name 0]
}
set widths {}
foreach bterm [$block getBTerms] {
  lassign [port_key [$bterm getName]] base index
  if {![dict exists $widths $base] || [dict get $widths $base] <= $index} {
    dict set widths $base [expr {$index + 1}]
  }
}
proc pipe_pins {pipe} {
  global widths
  set pins {}
  foreach base {pipe_valid pipe_ready pipe_op pipe_key pipe_job pipe_lanes
                res_valid res_ready res_status res_count res_key res_job res_lanes} {
    set lanes [expr {[dict get $widths $base] / 4}]
    for {set bit [expr {$pipe * $lanes}]} {$bit < ($pipe + 1) * $lanes} {incr bit} {
      lappend pins "$base\[$bit\]"
    }
  }
  return $pins
}
set ordered [concat [pipe_pins 0] [pipe_pins 1] {clk rst_n} [pipe_pins 2] [pipe_pins 3]]

set step 0.144
set first [grid_down [expr {$margin + 1.0}] 0.012 0.048]
set slots {}
for {set x $first} {$x < $width - $margin - 1.0} {set x [expr {$x + $step}]} {
  lappend slots $x
}
set wanted {}
for {set s 4} {$s < 8} {incr s} {
  set left [expr {$channel + ($s % 4) * $pitch_x}]
  for {set i 0} {$i < 16} {incr i} {
    set bit [expr {16 * $s + $i}]
    dict set wanted "scan_in\[$bit\]" [expr {$left + ($i + 0.45) * $slice_width / 16}]
    dict set wanted "scan_out\[$bit\]" [expr {$left + ($i + 0.55) * $slice_width / 16}]
  }
}
set span [expr {[llength $ordered] * $step}]
set start [expr {($width - $span) / 2}]
for {set i 0} {$i < 8} {incr i} {
  set bit [expr {128 + $i}]
  dict set wanted "scan_in\[$bit\]" [expr {$start + ($i + 0.45) * $span / 8}]
  dict set wanted "scan_out\[$bit\]" [expr {$start + ($i + 0.55) * $span / 8}]
}

set taken {}
dict for {name x} $wanted {
  set slot [expr {int(round(($x - $first) / $step))}]
  for {set offset 0} {[dict exists $taken [expr {$slot + $offset}]]} {incr offset} {
    if {![dict exists $taken [expr {$slot - $offset}]]} {
      set offset [expr {-$offset}]
      break
    }
  }
  dict set taken [expr {$slot + $offset}] $name
}
set slot [expr {int(round(($start - $first) / $step))}]
foreach name $ordered {
  while {[dict exists $taken $slot]} {
    incr slot
  }
  dict set taken $slot $name
}
dict for {slot name} $taken {
  place_pin -pin_name $name -layer M5 -location [list [lindex $slots $slot] 0.192] -pin_size {0.024 0.384}
}

for {set s 0} {$s < 4} {incr s} {
  set left [expr {$channel + $s * $pitch_x}]
  for {set i 0} {$i < 16} {incr i} {
    set bit [expr {16 * $s + $i}]
    foreach {name share} [list "scan_in\[$bit\]" 0.45 "scan_out\[$bit\]" 0.55] {
      set x [grid_down [expr {$left + ($i + $share) * $slice_width / 16}] 0.012 0.048]
      place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - 0.192}]] -pin_size {0.024 0.384}
    }
  }
}

set y [grid_down [expr {($spine_low + $spine_high) / 2 - 2.0}] 0.012 0.048]
foreach name {tck tms tdi tdo trst_n scan_clk scan_en} {
  place_pin -pin_name $name -layer M4 -location [list 0.192 $y] -pin_size {0.384 0.024}
  set y [expr {$y + 0.576}]
}
puts $report [format "pins                  %9d, pipe and result pins over %.1f um of the south edge" [llength [$block getBTerms]] $span]

# UNIT REGIONS
# The units of the spine centre (arrival and ingress registers, job table and configuration,
# both crossbars, result capture, the memory test sequencer and the clock multiplexer) are
# fenced in one box at the middle of the spine, and the TAP in a box at the west end beside its
# pins. Registers and hand-placed cells join their unit by name. The netlist is flat, so a gate
# joins a unit when every register that feeds it, or every register that it feeds, belongs to
# that unit. The port registers are placed beside their pins ahead of global placement instead,
# with the resets of the pipes and result ports and the start-up registers that open the pipes.
# The slices' and capture reset registers are fenced in the centre too. Left free, they
# floated between the slices' pins and the centre, too far from any other scan flop to chain.
set units [dict create \
  centre {^(g_pipe\[[0-9]+\]\.u_(arrival|ingress)\.|g_request\[|u_config\.|g_slice\[[0-9]+\]\.u_capture\.|g_result\[[0-9]+\]\.u_port\.u_arbiter\.|u_mbist_seq\.|u_clock_mux\.|slice_reset_|capture_reset_q)} \
  west {^u_tap\.}]
interp recursionlimit {} 20000
proc unit_of {inst} {
  global units
  set name [string map {\\ {}} [$inst getName]]
  dict for {unit pattern} $units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return none
}
proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}
# Units of the registers, ports (port) and slices (slice) behind a gate's inputs or outputs,
# through other gates. Tie cells add nothing.
proc reach {inst direction} {
  global reached
  if {[dict exists $reached $direction $inst]} {
    return [dict get $reached $direction $inst]
  }
  dict set reached $direction $inst {}
  set found {}
  set other [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
  foreach iterm [signal_iterms $inst $direction] {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
    foreach far [$net getITerms] {
      if {[$far getIoType] ne $other} {
        continue
      }
      set cell [$far getInst]
      set master [$cell getMaster]
      if {[$master isBlock]} {
        lappend found slice
      } elseif {[$master isSequential]} {
        lappend found [unit_of $cell]
      } else {
        lappend found {*}[reach $cell $direction]
      }
    }
  }
  set found [lsort -unique $found]
  dict set reached $direction $inst $found
  return $found
}
set reached {INPUT {} OUTPUT {}}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![llength [signal_iterms $inst OUTPUT]]} {
    continue
  }
  set unit [unit_of $inst]
  if {$unit eq "none" && ![$master isSequential]} {
    foreach direction {INPUT OUTPUT} {
      set found [reach $inst $direction]
      if {[llength $found] == 1 && [dict exists $units $found]} {
        set unit $found
      }
    }
  }
  if {$unit ne "none"} {
    dict lappend members $unit $inst
  }
}

# The centre box is as tall as the spine's rows and as wide as its cells need at the density
# below, which leaves room for repair. The west box holds the TAP at the same density.
set unit_density 0.5
set row_low [expr {$spine_low + 1.0}]
set row_high [expr {$spine_high - 1.0}]
set row_height [expr {$row_high - $row_low}]
foreach unit {centre west} {
  set area 0.0
  foreach inst [dict get $members $unit] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set box_width [grid_up [expr {$area / $unit_density / $row_height}] $grid]
  if {$unit eq "centre"} {
    set left [grid_down [expr {($width - $box_width) / 2}] 0 $grid]
  } else {
    set left [expr {$margin + 1.0}]
  }
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {int($left * $dbu)}] [expr {int($row_low * $dbu)}] \
    [expr {int(($left + $box_width) * $dbu)}] [expr {int($row_high * $dbu)}]
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  puts $report [format "region %-14s %9d cells, %.0f um2, box %.1f to %.1f um x %.1f to %.1f um" $unit \
    [llength [dict get $members $unit]] $area $left [expr {$left + $box_width}] $row_low $row_high]
}
close $report

write_db $build/1_floorplan.odb

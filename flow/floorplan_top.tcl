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
# Two rows of four slices along a central spine, with channels between slices and margins at
# the die edge of at most 12 um once the slices stand on their grids. The south margin is 24 um:
# it holds the pipes' input queues and the result output queues, about 4,700 scan flops, and at
# 12 um their wires overflowed it and spilled over the south slices at the first global route
# of the re-pipelined top. The spine carries the
# request buses and the memory test wires, and its centre box holds the capture queues of all
# eight slices beside the result arbiters, about 6,000 um2 of cells after scan. At half density
# in a box 300 um wide that box needs about 40 um of the spine's height, and the port strips and
# arrival strips take about 21 um more.
set slice [$db findMaster kva_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set channel 12.0
set south_margin 24.0
set spine 66.0
set margin 1.08
set grid 0.432
proc grid_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc grid_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}
set pitch_x [grid_down [expr {$slice_width + $channel}] 0 $grid]
set first_x [grid_down $channel 0 $grid]
set width [grid_down [expr {$first_x + 3 * $pitch_x + $slice_width + $channel}] 0 $grid]
set south_y [grid_down $south_margin $margin 0.27]
set north_y [grid_up [expr {$south_y + $slice_height + $spine}] 0.27]
set height [expr {[grid_down [expr {$north_y + $slice_height + $channel - $margin}] $margin 0.27] + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# SLICES
# Slices 0 to 3 stand R0 in the north row and 4 to 7 mirrored (MX) in the south row, west to
# east, so that every spine edge faces the spine. Origins are on a grid of 0.432 um in x, where
# the slice's M5 pins meet the top's M5 tracks, and on the rows in y.
set report [open $build/reports/floorplan.rpt w]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice} {
    continue
  }
  if {![regexp {slice[^0-9]*([0-7])} [$inst getName] -> index]} {
    error "no slice index in [$inst getName]"
  }
  set x [expr {$first_x + ($index % 4) * $pitch_x}]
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

# CHANNEL MOUTHS
# The spine keeps no cells for 12 um above the mouth of each channel between south slices, and
# 6 um to either side. The nets between the spine centre and the south margin that run up the
# centre channel meet the spine's cells there, and on the first pass the router left 1,285 of
# its 1,485 violations at that mouth, among the repair's buffers, the arrival registers and the
# west end of slice 6's port strip. The rows stay whole, and after the tap cells are in, each
# row's stretch over a mouth is blocked between its taps.
set keep_out 6.0
set keep_out_mouth 12.0
set channels 0
set mouth_boxes {}
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach west $slice_boxes {
  foreach east $slice_boxes {
    lassign $west west_x0 west_y0 west_x1 west_y1
    lassign $east east_x0 east_y0 east_x1 east_y1
    if {$west_y0 != $east_y0 || $west_y0 > [[$block getDieArea] yMax] / 2} {
      continue
    }
    set gap [expr {$east_x0 - $west_x1}]
    if {$gap <= 0 || $gap > 20 * $dbu} {
      continue
    }
    set x_low [expr {$west_x1 - int($keep_out * $dbu)}]
    set x_high [expr {$east_x0 + int($keep_out * $dbu)}]
    set mouth [expr {$west_y1 + int($keep_out_mouth * $dbu)}]
    lappend mouth_boxes [list $x_low $x_high $west_y1 $mouth]
    puts $report [format "mouth kept free       %9.3f to %.3f um x %.3f to %.3f um" \
      [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
      [expr {$west_y1 / double($dbu)}] [expr {$mouth / double($dbu)}]]
    incr channels
  }
}
if {$channels != 3} {
  error "found $channels channels between south slices, expected 3"
}

cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# CHANNELS WITHOUT ROWS
# The channels between slices of a row keep no rows. With rows there, timing repair put the
# buffers of the south margin's long nets in the centre channel, and the router followed them
# through it (812% of its tracks at the first try) instead of crossing the south slices on M7.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set west 0
  set east 0
  foreach slice_box $slice_boxes {
    lassign $slice_box x_low y_low x_high y_high
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      if {$x_high <= [$box xMin]} {
        set west 1
      }
      if {$x_low >= [$box xMax]} {
        set east 1
      }
    }
  }
  if {$west && $east} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts $report [format "channel rows removed  %9d" $removed]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Blockages over the mouths, row by row between the tap cells.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set cell [$inst getBBox]
    lappend fixed_cells [list [$cell xMin] [$cell yMin] [$cell xMax]]
  }
}
set blockages 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach mouth $mouth_boxes {
    lassign $mouth x_low x_high y_low y_high
    if {[$box yMin] < $y_low || [$box yMax] > $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    set taken {}
    foreach cell $fixed_cells {
      lassign $cell low bottom high
      if {$bottom == [$box yMin] && $high > $x_low && $low < $x_high} {
        lappend taken [list $low $high]
      }
    }
    set from [expr {max($x_low, [$box xMin])}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      if {$low > $from} {
        odb::dbBlockage_create $block $from [$box yMin] $low [$box yMax]
        incr blockages
      }
      set from [expr {max($from, $high)}]
    }
    set to [expr {min($x_high, [$box xMax])}]
    if {$to > $from} {
      odb::dbBlockage_create $block $from [$box yMin] $to [$box yMax]
      incr blockages
    }
  }
}
puts $report [format "mouth blockages       %9d" $blockages]

# PINS
# Slots on the south edge are 0.144 um apart on M5. The scan ports of the south slices and of
# the top's own chains take the slots nearest where their chains start and end, and the pipe and
# result ports spread evenly from the middle of the west south slice to the middle of the east
# one, pipe by pipe, with the clock and reset between pipes 1 and 2. Their buses then cross the
# south slices on M7, and the port registers in the margin get the same width. Spread under the
# two middle slices alone (392 um), the result queues of pipe 1 and the input registers of pipe 2
# met at the mouth of the middle channel, and global routing overflowed there by 574 tracks at
# placement and the router left 226 violations; spread over 598 um, that spot is gone and the
# whole die overflows by 30 tracks. The north slices' scan ports stand on the north edge above their slice, and the TAP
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
  set left [expr {$first_x + ($s % 4) * $pitch_x}]
  for {set i 0} {$i < 16} {incr i} {
    set bit [expr {16 * $s + $i}]
    dict set wanted "scan_in\[$bit\]" [expr {$left + ($i + 0.45) * $slice_width / 16}]
    dict set wanted "scan_out\[$bit\]" [expr {$left + ($i + 0.55) * $slice_width / 16}]
  }
}
set start [expr {$first_x + 0.5 * $pitch_x}]
set span [expr {2 * $pitch_x + $slice_width}]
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
set index 0
foreach name $ordered {
  set slot [expr {int(round(($start + ($index + 0.5) * $span / [llength $ordered] - $first) / $step))}]
  while {[dict exists $taken $slot]} {
    incr slot
  }
  dict set taken $slot $name
  dict set pin_x $name [lindex $slots $slot]
  incr index
}
dict for {slot name} $taken {
  place_pin -pin_name $name -layer M5 -location [list [lindex $slots $slot] 0.192] -pin_size {0.024 0.384}
}

for {set s 0} {$s < 4} {incr s} {
  set left [expr {$first_x + $s * $pitch_x}]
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
# the request arbiters, result capture and the result crossbar's arbiters, the memory test
# sequencer and the clock multiplexer) are fenced in one box at the middle of the spine, and the
# TAP in a box at the west end beside its pins. Each slice's request port, its crossbar
# multiplexer and two-entry queue, stands in a strip at the spine edge under the slice's request
# pins, so that only the four pipes' heads run along the spine and not the eight ports' outputs
# as well. The slice's copy of the memory test start joins that strip. Each pipe's arrival
# register stands in a strip along the spine's south side above that pipe's pins, so that the
# pipe's bus crosses the south slices straight up. Registers and hand-placed
# cells join their unit by name. The netlist is flat, so a gate joins a unit when every register
# that feeds it, or every register that it feeds, belongs to that unit. Where the two name
# different units, the gate joins the unit that it feeds.
# The port registers are placed beside their pins ahead of global placement instead, with the
# resets of the pipes and result ports and the start-up registers that open the pipes. The
# slices' and capture reset registers are fenced in the centre too. Left free, they floated
# between the slices' pins and the centre, too far from any other scan flop to chain.
set units [dict create]
for {set s 0} {$s < 8} {incr s} {
  dict set units port$s "^(g_request\\\[$s\\\]\\.u_port\\.|g_slice\\\[$s\\\]\\.(bist_start|quiesce_q|cfg_|u_result_credit\\.)|credit_reset_q\\\[$s\\\])"
}
for {set p 0} {$p < 4} {incr p} {
  dict set units arrival$p "^g_pipe\\\[$p\\\]\\.u_arrival\\."
}
dict set units centre {^(g_pipe\[[0-9]+\]\.u_ingress\.|send_|g_request\[|u_config\.|g_slice\[[0-9]+\]\.u_capture\.|g_result\[[0-9]+\]\.u_port\.|u_mbist_seq\.|u_clock_mux\.|slice_reset_|slice_(idle|empty|bist_done|bist_fail)_q|(pipe_ready|south_valid|arrival_valid)_q|capture_reset_q)}
dict set units west {^u_tap\.}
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

# Each port strip is as wide as its slice's request pins and as tall as its cells need at the
# density below. The centre box fills the spine's rows between the north strips and the arrival
# strips, over the width of the two middle slices, so that the result crossbar's wires spread
# along the spine. The west box holds the TAP at the same density.
set unit_density 0.5
set row_low [expr {$spine_low + 1.08}]
set row_high [expr {$spine_high - 1.08}]
proc unit_area {unit} {
  global members dbu
  set area 0.0
  foreach inst [dict get $members $unit] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return $area
}
set strip_width 96.0
set strip_height 0.0
for {set s 0} {$s < 8} {incr s} {
  set strip_height [expr {max($strip_height, [unit_area port$s] / $unit_density / $strip_width)}]
}
set strip_height [grid_up $strip_height 0.27]
set boxes {}
for {set s 0} {$s < 8} {incr s} {
  set left [expr {$first_x + ($s % 4) * $pitch_x}]
  if {$s < 4} {
    dict set boxes port$s [list $left [expr {$row_high - $strip_height}] [expr {$left + $strip_width}] $row_high]
  } else {
    dict set boxes port$s [list $left $row_low [expr {$left + $strip_width}] [expr {$row_low + $strip_height}]]
  }
}
set arrival_low [expr {$row_low + $strip_height + 0.27}]
set arrival_height 0.0
for {set p 0} {$p < 4} {incr p} {
  set xs [lmap name [pipe_pins $p] {dict get $pin_x $name}]
  set arrival_left($p) [grid_down [tcl::mathfunc::min {*}$xs] 0 $grid]
  set arrival_right($p) [grid_up [tcl::mathfunc::max {*}$xs] $grid]
  set arrival_width [expr {$arrival_right($p) - $arrival_left($p)}]
  set arrival_height [expr {max($arrival_height, [unit_area arrival$p] / $unit_density / $arrival_width)}]
}
set arrival_height [grid_up $arrival_height 0.27]
for {set p 0} {$p < 4} {incr p} {
  dict set boxes arrival$p [list $arrival_left($p) $arrival_low $arrival_right($p) [expr {$arrival_low + $arrival_height}]]
}
set centre_low [expr {$arrival_low + $arrival_height + 0.27}]
set centre_high [expr {$row_high - $strip_height - 0.27}]
set centre_width 300.0
set left [grid_down [expr {($width - $centre_width) / 2}] 0 $grid]
dict set boxes centre [list $left $centre_low [expr {$left + $centre_width}] $centre_high]
set west_width [grid_up [expr {[unit_area west] / $unit_density / ($row_high - $row_low)}] $grid]
dict set boxes west [list [expr {$margin + 1.0}] $row_low [expr {$margin + 1.0 + $west_width}] $row_high]

dict for {unit box} $boxes {
  lassign $box x_low y_low x_high y_high
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {int(round($x_low * $dbu))}] [expr {int(round($y_low * $dbu))}] \
    [expr {int(round($x_high * $dbu))}] [expr {int(round($y_high * $dbu))}]
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  puts $report [format "region %-14s %9d cells, %.0f um2, box %.1f to %.1f um x %.1f to %.1f um" $unit \
    [llength [dict get $members $unit]] [unit_area $unit] $x_low $x_high $y_low $y_high]
}
# CLOCK ROOT
# The clock multiplexer, the root of the tree, stands at the middle of the spine, so that the
# far slices' clock pins and the far ends of the spine are equally near. Left to the placer it
# went to one end of the centre box, and the tree's latency rose to 930 ps at the slow corner.
set root_x [expr {$width / 2}]
set root_y [expr {($centre_low + $centre_high) / 2}]
set chosen ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $root_x * $dbu && [$box xMax] >= $root_x * $dbu} {
    set distance [expr {abs([$box yMin] - $root_y * $dbu)}]
    if {$chosen eq "" || $distance < $best} {
      set chosen $row
      set best $distance
    }
  }
}
set row_box [$chosen getBBox]
set site_width [[$chosen getSite] getWidth]
set x [expr {[$row_box xMin] + (int($root_x * $dbu - [$row_box xMin]) / $site_width) * $site_width}]
foreach name {u_clock_mux.u_select_invert u_clock_mux.u_mux} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock multiplexer cell $name"
  }
  $inst setOrient [$chosen getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  puts $report [format "clock root %-26s at %.3f %.3f um" $name [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]
  set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
}
close $report

write_db $build/1_floorplan.odb

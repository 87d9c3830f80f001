source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/3_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# The platform's wire values were fitted on blocks routed mostly on M2 and M3. The top's long
# nets, from the spine centre to the south margin and along the spine to the far slices, run on
# M4 to M7, so its estimates take M4 and M5, the slower pair of those.
if {[[ord::get_db_block] getName] eq "kva_top"} {
  set_wire_rc -signal -layers {M4 M5}
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)

# PORT REGISTERS
# The registers at the pipe and result pins stand in the south margin beside their pins before
# global placement, fixed, so that the placer pulls the multiplexers of their queues to them.
# The other entry of the same bit in a queue (head or tail) stands beside its partner, and the
# queue's other registers and clock gates at the middle of its pins. The reset register of each
# pipe and result port, which clears its south queue, stands at the middle of that queue, and
# the start-up registers, which open the four input queues, at the middle of those. In order of
# their pins, each register takes the margin row where it lands nearest its pin, on the site
# grid and clear of the tap cells, with a quarter of its width left free behind it for the gates.
# Every other scan flop is fenced at the spine, so the margin holds a set of them known before
# placement, which the section below makes whole scan chains.
proc registers_at {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne $direction || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getIoType] ne $direction && [$other getSigType] ni {POWER GROUND} &&
            [$other getNet] ne "NULL"} {
          lappend found {*}[registers_at [$other getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
set block [ord::get_db_block]
set top [expr {[$block getName] eq "kva_top"}]
set targets {}
set queues {}
foreach bterm [$block getBTerms] {
  if {!$top || ![regexp {^(pipe_|res_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  # Registers behind the queues' input and output multiplexers, at most four gates away
  set x [[$bterm getBBox] xCenter]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  foreach inst [registers_at [$bterm getNet] $direction 4] {
    set name [$inst getName]
    dict set targets $name $x
    dict set targets [string map {head_q tail_q tail_q head_q} $name] $x
    set plain [string map {\\ {}} $name]
    dict lappend queues [string range $plain 0 [expr {[string last . $plain] - 1}]] $x
  }
}
dict for {queue pins} $queues {
  dict set queues $queue [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
}
set inputs {}
dict for {queue middle} $queues {
  if {[string match *.u_south $queue]} {
    lappend inputs $middle
  }
}
set wanted {}
set queued {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $targets $name]} {
    lappend wanted [list [dict get $targets $name] $inst]
    dict set queued $inst 1
    continue
  }
  set plain [string map {\\ {}} $name]
  if {$top && [regexp {^pipe_reset_q\[([0-9]+)\]} $plain -> pipe]} {
    lappend wanted [list [dict get $queues "g_pipe\[$pipe\].u_south"] $inst]
  } elseif {$top && [regexp {^output_reset_q\[([0-9]+)\]} $plain -> pipe]} {
    lappend wanted [list [dict get $queues "g_result\[$pipe\].u_output"] $inst]
  } elseif {$top && [regexp {^(startup_reset_q|startup_q|open_q)} $plain]} {
    lappend wanted [list [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}] $inst]
  } else {
    dict for {queue middle} $queues {
      if {[string first "$queue." $plain] == 0} {
        lappend wanted [list $middle $inst]
        dict set queued $inst 1
      }
    }
  }
}

# The registers that the reset pin clears without a pin of their own, the stages of the reset
# synchronizer, start beside the reset pin, so that every scan flop is fixed in the margin or
# fenced at the spine before the count below. Left to the placer, the two stages landed 150 um
# apart, and they are neighbours on a scan chain.
if {$top} {
  set settled {}
  foreach entry $wanted {
    dict set settled [lindex $entry 1] 1
  }
  set reset_pin [$block findBTerm rst_n]
  set nets [list [$reset_pin getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {![[$inst getMaster] isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] in {RESETN SETN} && ![dict exists $settled $inst]} {
          lappend wanted [list [[$reset_pin getBBox] xCenter] $inst]
          dict set settled $inst 1
        }
      }
    }
    set nets $next
  }
}

# Rows of the margin below the south slices, and the tap cells in them.
set margin_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set margin_top [expr {min($margin_top, [[$inst getBBox] yMin])}]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $margin_top} {
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
}
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [dict exists $rows [$box yMin]]} {
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set floor [tcl::mathfunc::min {*}[dict keys $rows]]
set ends {}
dict for {y row} $rows {
  dict set ends $y [lindex $row 0]
}
proc clear_of_taps {y x width} {
  global blocked rows
  set site [lindex [dict get $rows $y] 3]
  set origin [lindex [dict get $rows $y] 0]
  set x [expr {$origin + ($x - $origin + $site - 1) / $site * $site}]
  if {[dict exists $blocked $y]} {
    foreach span [dict get $blocked $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + ($high - $origin + $site - 1) / $site * $site}]
      }
    }
  }
  return $x
}

# SCAN CELLS
# A scan cell is a scan flop, entered at SI, or a flop behind a scan multiplexer, entered at the
# multiplexer's A1. Both inputs hang on the scan tie until the stitching. A flop on the same
# clock net whose input comes only from a multiplexed flop (a synchronizer's second stage)
# shifts with it, so the two make one cell of a chain, two flops long. Each cell is its entry
# pin and its flops, each flop with a 1 where it passes its bit on inverted.
proc sinks {net {inverters 0}} {
  set found {}
  if {[llength [$net getBTerms]]} {
    lappend found [list port $inverters]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks $output [expr {$inverters + [string match INV* $master]}]]
      }
    } else {
      lappend found [list $iterm $inverters]
    }
  }
  return $found
}
proc scan_cells {} {
  set cells {}
  foreach entry [[[ord::get_db_block] findNet scan_tie] getITerms] {
    if {[$entry getIoType] ne "INPUT"} {
      continue
    }
    set inst [$entry getInst]
    if {[[$entry getMTerm] getName] eq "SI"} {
      lappend cells [list $entry [list $inst 1]]
      continue
    }
    set flop [[lindex [sinks [[$inst findITerm Y] getNet]] 0 0] getInst]
    set flops {}
    while 1 {
      set next [sinks [[$flop findITerm QN] getNet]]
      lassign [lindex $next 0] iterm inverters
      if {[llength $next] == 1 && $iterm ne "port" && [[$iterm getMTerm] getName] eq "D" &&
          [[[$iterm getInst] findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
        lappend flops $flop [expr {($inverters + 1) % 2}]
        set flop [$iterm getInst]
        continue
      }
      lappend flops $flop 1
      break
    }
    lappend cells [list $entry $flops]
  }
  return $cells
}

# WHOLE CHAINS IN THE MARGIN
# The stitching gives the margin and the spine chains of their own, since a chain between them
# would hop over a south slice. So the margin must hold the scan flops of a whole number of
# chains: all of one length, or one longer, with as many longer ones as the total leaves over.
# Where it holds more, scan cells that the margin holds for no pin or queue of their own (the
# resets, the start-up registers and the reset synchronizer) join the fence at the spine that
# holds most of the registers that they meet there. Where it holds fewer, fenced cells of the
# spine come to the margin, beside the registers that they meet there. The cells that meet the
# most on the other side move first. A cell meets the registers that it feeds or that feed it
# through logic, and the slices and pins there, each on its side with its fence or its x.
proc meets {flops} {
  global in_margin spine_groups quiet margin_top
  set found {}
  foreach direction {OUTPUT INPUT} {
    set other [expr {$direction eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
    set seen {}
    foreach flop $flops {
      dict set seen $flop 1
    }
    set todo $flops
    while {[llength $todo] && [dict size $seen] < 2000} {
      set todo [lassign $todo inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne $direction || $net eq "NULL" || $net in $quiet ||
            [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend found [list [expr {[$box yMin] < $margin_top ? "margin" : "spine"}] [$box xCenter]]
        }
        foreach far [$net getITerms] {
          set cell [$far getInst]
          if {[$far getIoType] ne $other || [dict exists $seen $cell]} {
            continue
          }
          dict set seen $cell 1
          if {[[$cell getMaster] isBlock]} {
            lappend found [list spine NULL]
          } elseif {[dict exists $in_margin $cell]} {
            lappend found [list margin [dict get $in_margin $cell]]
          } elseif {[dict exists $spine_groups [$cell getGroup]]} {
            lappend found [list spine [$cell getGroup]]
          } elseif {![[$cell getMaster] isSequential]} {
            lappend todo $cell
          }
        }
      }
    }
  }
  return $found
}

if {$top} {
  set spine_groups {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL" && [[lindex [$region getBoundaries] 0] yMin] >= $margin_top} {
      dict set spine_groups $group 1
    }
  }
  set in_margin {}
  foreach entry $wanted {
    dict set in_margin [lindex $entry 1] [lindex $entry 0]
  }
  set quiet [list [[$block findBTerm scan_en] getNet] [$block findNet scan_tie]]

  set cells [scan_cells]
  set total 0
  set margin_flops 0
  set free_flops 0
  foreach cell $cells {
    set flops [dict keys [lindex $cell 1]]
    incr total [llength $flops]
    if {[dict exists $in_margin [lindex $flops 0]]} {
      incr margin_flops [llength $flops]
    } elseif {![dict exists $spine_groups [[lindex $flops 0] getGroup]]} {
      incr free_flops [llength $flops]
    }
  }
  set chains $::env(FLOW_CHAINS)
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set margin_chains [expr {round($margin_flops * double($chains) / $total)}]
  set low [expr {$margin_chains * $base + max(0, $extra - ($chains - $margin_chains))}]
  set high [expr {$margin_chains * $base + min($margin_chains, $extra)}]
  puts [format "scan flops %d, %d in the margin, %d neither fixed nor fenced, %d chains of %d or %d in the margin hold %d to %d" \
    $total $margin_flops $free_flops $margin_chains $base [expr {$base + 1}] $low $high]

  set move 0
  if {$margin_flops > $high} {
    set move [expr {$margin_flops - $high}]
    set to spine
  } elseif {$margin_flops < $low} {
    set move [expr {$low - $margin_flops}]
    set to margin
  }
  if {$move > 0} {
    set ranked {}
    foreach cell $cells {
      set flops [dict keys [lindex $cell 1]]
      set lead [lindex $flops 0]
      if {$to eq "spine"} {
        set movable [expr {[dict exists $in_margin $lead] && ![dict exists $queued $lead]}]
      } else {
        # Only reset registers come to the margin. Any other register of the spine is part of
        # a crossing or an arbitration, which must not stretch over a south slice.
        set movable [expr {[dict exists $spine_groups [$lead getGroup]] &&
          [regexp {reset_q} [string map {\\ {}} [$lead getName]]]}]
      }
      if {!$movable} {
        continue
      }
      set score 0
      set places {}
      foreach met [meets $flops] {
        lassign $met side place
        if {$side eq $to} {
          incr score
          if {$place ne "NULL"} {
            lappend places $place
          }
        } else {
          incr score -1
        }
      }
      if {[llength $places]} {
        lappend ranked [list $score [$lead getName] $flops $places]
      }
    }

    # The moves are made only if they make the chains whole, since otherwise one chain crosses
    # anyway and the moved registers would only lengthen their own paths.
    set chosen {}
    set left $move
    foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]] {
      if {[llength [lindex $entry 2]] <= $left} {
        lappend chosen $entry
        incr left -[llength [lindex $entry 2]]
      }
    }
    if {$left > 0} {
      set chosen {}
    }
    set moved {}
    foreach entry $chosen {
      lassign $entry score name flops places
      if {$to eq "spine"} {
        set counts {}
        foreach group $places {
          dict incr counts $group
        }
        set group [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
        foreach flop $flops {
          dict unset in_margin $flop
          $group addInst $flop
        }
        set kept {}
        foreach spot $wanted {
          if {[lindex $spot 1] ni $flops} {
            lappend kept $spot
          }
        }
        set wanted $kept
      } else {
        set x [expr {round([tcl::mathop::+ {*}$places] / double([llength $places]))}]
        foreach flop $flops {
          [$flop getGroup] removeInst $flop
          lappend wanted [list $x $flop]
          dict set in_margin $flop $x
        }
      }
      incr move -[llength $flops]
      lappend moved "[string map {\\ {}} $name] ($score)"
      if {$move == 0} {
        break
      }
    }
    puts "moved to the $to for whole chains: [join $moved {, }]"
    if {$move > 0} {
      puts "the margin is still $move scan flops off whole chains, so one chain will cross to the spine"
    }
  }
}

set fixed {}
foreach entry [lsort -integer -index 0 $wanted] {
  lassign $entry target inst
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y end} $ends {
    set x [clear_of_taps $y [expr {max($target - $width / 2, $end)}] $width]
    if {$x + $width > [lindex [dict get $rows $y] 1]} {
      continue
    }
    set cost [expr {abs($x + $width / 2 - $target) + 2 * ($y - $floor)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $x $y]
    }
  }
  lassign $best cost x y
  $inst setOrient [lindex [dict get $rows $y] 2]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set ends $y [expr {$x + $width + $width / 4}]
  lappend fixed $inst
}
puts "port registers placed beside their pins: [llength $fixed]"

global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1

# The port registers are freed again for sizing and legalization.
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# The stages of a synchronizer are one scan cell, so each stage but the last stands beside the
# next, where the placer had left them apart.
set dbu [$block getDbUnitsPerMicron]
set margin_flops 0
foreach cell [scan_cells] {
  set flops [dict keys [lindex $cell 1]]
  for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
    set stage [lindex $flops $i]
    set next [lindex $flops [expr {$i + 1}]]
    set box [$stage getBBox]
    set next_box [$next getBBox]
    if {abs([$box xMin] - [$next_box xMin]) + abs([$box yMin] - [$next_box yMin]) > 2 * $dbu} {
      $stage setOrient [$next getOrient]
      $stage setLocation [expr {[$next_box xMin] - [$box dx]}] [$next_box yMin]
    }
  }
  foreach flop $flops {
    if {$top && [[$flop getBBox] yMin] < $margin_top} {
      incr margin_flops
    }
  }
}
if {$top} {
  puts "scan flops in the margin after global placement: $margin_flops"
}

write_db $build/4_gplace.odb

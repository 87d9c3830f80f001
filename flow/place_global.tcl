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
# Every other scan flop is fenced at the spine, so the margin holds a fixed set of them, which
# makes two whole scan chains at the stitching.
proc registers_at {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
          foreach far [[$other getNet] getITerms] {
            if {[[[$far getInst] getMaster] isSequential]} {
              lappend found [$far getInst]
            }
          }
        }
      }
    }
  }
  return $found
}
set block [ord::get_db_block]
set top [expr {[$block getName] eq "kva_top"}]
set targets {}
set queues {}
foreach bterm [$block getBTerms] {
  if {!$top || ![regexp {^(pipe_|res_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set x [[$bterm getBBox] xCenter]
  foreach inst [registers_at [$bterm getNet]] {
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
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $targets $name]} {
    lappend wanted [list [dict get $targets $name] $inst]
    continue
  }
  set plain [string map {\\ {}} $name]
  if {$top && [regexp {^pipe_reset_q\[([0-9]+)\]} $plain -> pipe]} {
    lappend wanted [list [dict get $queues "g_pipe\[$pipe\].u_south"] $inst]
  } elseif {$top && [regexp {^(g_result\[[0-9]+\]\.u_port)\.reset_q} $plain -> port]} {
    lappend wanted [list [dict get $queues $port.u_output] $inst]
  } elseif {$top && [regexp {^(startup_reset_q|startup_q|open_q)} $plain]} {
    lappend wanted [list [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}] $inst]
  } else {
    dict for {queue middle} $queues {
      if {[string first "$queue." $plain] == 0} {
        lappend wanted [list $middle $inst]
      }
    }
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

write_db $build/4_gplace.odb

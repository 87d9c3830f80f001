source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/3_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)

global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1

# PORT REGISTERS
# Registers fenced in a margin are moved right beside the pin that they serve, since the
# placer puts them anywhere in the fence. In order of their pins, each takes the row of the
# fence where it lands nearest its pin, on the site grid.
proc pin_of {inst} {
  foreach pin {D QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        foreach far [$cell getITerms] {
          if {[$far getNet] ne "NULL" && [$far getNet] ne $net} {
            foreach bterm [[$far getNet] getBTerms] {
              return $bterm
            }
          }
        }
      }
    }
  }
  return NULL
}
set block [ord::get_db_block]
set site [expr {int(0.054 * [$block getDbUnitsPerMicron])}]
set row [expr {int(0.27 * [$block getDbUnitsPerMicron])}]
set origin [[$block getCoreArea] xMin]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set wanted {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set bterm [pin_of $inst]
      if {$bterm ne "NULL"} {
        lappend wanted [list [expr {[[$bterm getBBox] xCenter] - [[$inst getMaster] getWidth] / 2}] $inst]
      }
    }
  }
  set ends {}
  for {set y [expr {[$box yMin] + 2 * $row}]} {$y + $row <= [$box yMax]} {incr y $row} {
    dict set ends $y [$box xMin]
  }
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry target inst
    set best {}
    dict for {y end} $ends {
      set x [expr {$origin + (max($target, $end) - $origin + $site - 1) / $site * $site}]
      set cost [expr {abs($x - $target) + ($y - [$box yMin])}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
    lassign $best cost x y
    $inst setLocation $x $y
    dict set ends $y [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

write_db $build/4_gplace.odb

source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 STRAPS CLEAR OF THE SRAM PINS
# A strap pair standing over an SRAM's pin edge puts its vias to the SRAM's supply stripes
# within 40 nm of the signal pins, under the end-to-end spacing of M4. The pairs take the first
# offset from 0.3 um, in steps of an M5 track, that keeps every pair 0.1 um clear of each pin
# edge. The offset places the first strap's centre, and a pair spans 0.06 um before it to
# 0.252 um after it.
set core_left [[$block getCoreArea] xMin]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set boxes [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] eq "SIGNAL" ? [$iterm getBBox] : [continue]}}]
  lappend pin_edges [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
}
set pitch [expr {int(5.4 * $dbu)}]
set clearance [expr {int(0.1 * $dbu)}]
set before [expr {int(0.06 * $dbu)}]
set span [expr {int(0.312 * $dbu)}]
set track [expr {int(0.048 * $dbu)}]
for {set offset [expr {int(0.3 * $dbu)}]} {$offset < $pitch} {incr offset $track} {
  set clear 1
  foreach edge $pin_edges {
    lassign $edge low high
    set from_pair [expr {($low - $core_left - $offset + $before) % $pitch}]
    if {$from_pair < $span + $clearance || $from_pair + $high - $low > $pitch - $clearance} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
}
if {!$clear} {
  error "no M5 strap offset keeps clear of the SRAM pin edges"
}
set m5_offset [expr {$offset / double($dbu)}]

# GRID
# M1 and M2 rails, M5 straps over the SRAMs' M4 supply pins, and M6 straps, which are the
# slice's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

# CEDED M6 BAND
# The band along the spine edge, a third of the slice's height, carries the top's buses on M6.
# Only every other M6 strap pair crosses it. The grid is built once to find the pairs, then
# again with the dropped pairs under temporary blockages, which the grid generator avoids.
set band_top [expr {[$die yMax] / 3}]
pdngen
set pairs {}
set band_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m6 && [$box yMax] <= $band_top} {
        lappend pairs [list [$box yMin] [$box yMax]]
      }
      if {[$box getTechLayer] eq $m5 && [$box yMin] < $band_top} {
        lappend band_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set pairs [lsort -integer -index 0 $pairs]
pdngen -ripup

# The band's cells reach an M5 strap along up to 2.7 um of the thin M1 and M2 rails, and that
# rail run, not the wider M6 pitch, held most of the band's drop. A second set of M5 straps
# halves the pitch in the band alone: temporary blockages above the band cut it at the band's
# top, since the rest of the slice is within its share at the full pitch.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$m5_offset + 2.7}]

set spacing [expr {int(0.1 * $dbu)}]
set temporary {}
set kept {}
for {set i 0} {$i + 1 < [llength $pairs]} {incr i 2} {
  set low [lindex $pairs $i 0]
  set high [lindex $pairs [expr {$i + 1}] 1]
  if {($i / 2) % 2 == [expr {([llength $pairs] / 2 - 1) % 2}]} {
    lappend kept [list $low $high]
  } else {
    lappend temporary [odb::dbObstruction_create $block $m6 [$die xMin] [expr {$low - $spacing}] [$die xMax] [expr {$high + $spacing}]]
  }
}
set half_pitch [expr {int(2.7 * $dbu)}]
foreach strap $band_straps {
  lassign $strap low high
  lappend temporary [odb::dbObstruction_create $block $m5 [expr {$low + $half_pitch - $spacing}] [expr {int($band_top)}] \
    [expr {$high + $half_pitch + $spacing}] [$die yMax]]
}
pdngen
foreach obstruction $temporary {
  odb::dbObstruction_destroy $obstruction
}

# The band is then closed to the slice's own M6 wires, between the straps that cross it.
set bottom [$die yMin]
foreach strap $kept {
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [expr {[lindex $strap 0] - $spacing}]
  set bottom [expr {[lindex $strap 1] + $spacing}]
}
odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [expr {int($band_top)}]

set report [open $build/reports/pdn.rpt w]
puts $report [format "band            0 to %.3f um, %d of %d M6 strap pairs kept" [expr {$band_top / double($dbu)}] [llength $kept] [expr {[llength $pairs] / 2}]]
puts $report [format "band M5 straps  %d, at half the pitch of the rest" [expr {2 * [llength $band_straps]}]]
set nearest ""
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        foreach edge $pin_edges {
          lassign $edge low high bottom top
          if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
          }
          set gap [expr {max($low - [$box xMax], [$box xMin] - $high)}]
          if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
          }
        }
      }
    }
  }
}
puts $report [format "M5 offset       %.3f um, nearest strap %.3f um from an SRAM pin edge" $m5_offset [expr {$nearest / double($dbu)}]]
close $report

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_pdn.odb

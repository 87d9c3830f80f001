source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 rails, M5 straps over the SRAMs' M4 supply pins, and M6 straps, which are the
# slice's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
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
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMax] <= $band_top} {
        lappend pairs [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set pairs [lsort -integer -index 0 $pairs]
pdngen -ripup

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
close $report

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_pdn.odb

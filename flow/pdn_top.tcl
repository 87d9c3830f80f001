source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/1_floorplan.odb

# The kit gives M8 and M9 no resistance, which stops the drop analysis, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails and M5 and M6 straps feed the top's own cells in the margins, channels and spine. M7
# straps cross everything and reach down to the slices' M6 straps. M8 and M9 carry no signals,
# so their straps are wide: M9 4 um on a 10 um pitch (40% of the layer a rail), M8 at its
# largest width of 2 um on 6 um (33% a rail, which the 1 um spacing of wide M8 allows).
# The sign-off drop analysis draws each slice's current at the middle of each of its M6 supply
# pins. With that point 5.4 um from the nearest M7 strap, the current crossed that much of the
# 0.288 um pin (7 ohm) and the drop there read 32 mV against about 3 mV in the top's own cells.
# The M7 pitch is therefore a nineteenth of the slices' pitch of 201.744 um, and the offset puts
# a VSS and a VDD strap 0.512 um either side of every slice's middle.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.618 -offset 9.577
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via cuts between M6 and M7 stand 78 nm apart, and between M8 and M9 114 nm, to keep the
# rule deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -voltage_domains CORE -macro -cells {kva_slice} -halo 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# The slices' bands are open on M6 for the result and configuration buses, so the top's own M6
# straps are kept off the slices by temporary blockages, which the grid generator avoids.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set halo [expr {[$block getDbUnitsPerMicron]}]
set temporary {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kva_slice"} {
    set box [$inst getBBox]
    lappend temporary [odb::dbObstruction_create $block $m6 [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
pdngen
foreach obstruction $temporary {
  odb::dbObstruction_destroy $obstruction
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_pdn.odb

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../tools/pnr_hooks.tcl
source [file dirname [info script]]/report_stage.tcl
set build $::env(FLOW_BUILD)
read_db $build/9_eco.odb
set ::clock_tree_built 1

# The final report times the specification's port budgets, without the flow's margins.
unset -nocomplain ::env(FLOW_PORT_SETUP_MARGIN) ::env(FLOW_PORT_INPUT_HOLD_MARGIN) ::env(FLOW_PORT_HOLD_MARGIN)
read_modes
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build/reports/final.rpt
file delete $report

# FILL
# Plain fillers only, of each threshold voltage so that a gap takes its neighbours' implant.
# Decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# BAND BLOCKAGES
# The blockage that closes the band's M6 to the slice's wires reaches 0.08 um into the lowest
# supply strap above the band, which the router's checker counts as a short. Each M6 blockage
# is cut back to 0.1 um clear of the supply straps that it overlaps, as the grid step leaves
# the other straps.
if {[$block getName] eq "kva_slice"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set clearance [expr {int(0.1 * $dbu)}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} {
      continue
    }
    set low [$box yMin]
    set high [$box yMax]
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$strap_low < $high && $strap_high > $low} {
        if {$strap_low > $low} {
          set high [expr {$strap_low - $clearance}]
        } else {
          set low [expr {$strap_high + $clearance}]
        }
      }
    }
    if {$low != [$box yMin] || $high != [$box yMax]} {
      set x_low [$box xMin]
      set x_high [$box xMax]
      odb::dbObstruction_destroy $obstruction
      if {$high > $low} {
        odb::dbObstruction_create $block $m6 $x_low $low $x_high $high
      }
    }
  }
}

write_db $build/10_final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/final.v

# CEDED BAND
# No signal wire of the slice may run on M6 below the band's top edge. The routed DEF is read
# back, and every M6 segment, patch and via up to M6 of a signal net is counted there.
if {[$block getName] eq "kva_slice"} {
  set band_top [expr {[[$block getDieArea] yMax] / 3}]
  set file [open $build/final.def]
  set text [read $file]
  close $file
  set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  set on_m6 0
  set in_band 0
  foreach line [split $nets "\n"] {
    if {![regexp {(?:ROUTED|NEW) (M5|M6) \( (\S+) (\S+)[^)]*\)(.*)} $line -> layer x y rest]} {
      continue
    }
    if {$layer eq "M5" && ![string match *VIA56* $rest]} {
      continue
    }
    incr on_m6
    set low $y
    if {[regexp {^\s*\( \S+ (-?[0-9]+)} $rest -> other]} {
      set low [expr {min($y, $other)}]
    }
    if {$low < $band_top} {
      incr in_band
    }
  }
  set file [open $report a]
  puts $file [format "M6 signal shapes and vias %d, in the ceded band (below %.2f um) %d" $on_m6 [expr {$band_top / double($dbu)}] $in_band]
  close $file
}

# TIMING OF THE FILLED LAYOUT
# Extraction refuses a layout with shorts, and the refusal stays in the report, where the
# landing gate counts it as a miss. The layout is then extracted again with its faults kept,
# so that a first pass still has parasitics for its timing, views and flat timing, each marked
# as read from a layout with faults.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  set file [open $report a]
  puts $file "extraction refused: $message"
  close $file
  extract_with_faults $platform/rcx_patterns.rules
  write_spef $build/reports/final.spef
  read_spef $build/reports/final.spef
  stage_report $report "final, extracted with the layout's faults kept" [hold_buffers $build/reports/hold_buffers.txt]
  clock_report $report "final, extracted with the layout's faults kept"
} else {
  write_spef $build/reports/final.spef
  read_spef $build/reports/final.spef
  stage_report $report "final" [hold_buffers $build/reports/hold_buffers.txt]
  clock_report $report "final"
}

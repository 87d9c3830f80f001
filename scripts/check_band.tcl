source [file dirname [info script]]/check_common.tcl
read_level

# CEDED BAND
# The lowest third of the slice, along its spine edge, holds the third of its M6 tracks that
# the top's buses use.
set die [$block getDieArea]
set band_top [expr {[$die yMin] + [$die dy] / 3.0}]
set m6 [[ord::get_db_tech] findLayer M6]

# SLICE WIRES IN THE BAND
# Every M6 segment end, M6 patch and via to M6 of a signal or clock net is a place on M6.
# Segments on M6 run along the band, so one that enters it has an end there.
proc via_layers {decoder opcode} {
  if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
    set via [$decoder getTechVia]
  } else {
    set via [$decoder getVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}
set decoder [odb::dbWireDecoder]
set places 0
set in_band {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  set y 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set on_m6 0
    set low $y
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set y [lindex [$decoder getPoint] 1]
      set low $y
      set on_m6 [expr {[$decoder getLayer] eq $m6}]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set on_m6 [expr {$m6 in [via_layers $decoder $opcode]}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x_low y_low x_high y_high
      set low [expr {$y + min($y_low, $y_high)}]
      set on_m6 [expr {[$decoder getLayer] eq $m6}]
    }
    if {$on_m6} {
      incr places
      if {$low < $band_top} {
        dict set in_band [$net getName] 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6 && [$box yMin] < $band_top} {
        dict set in_band [$bterm getName] 1
      }
    }
  }
}
target band_wires [expr {$places > 0 && [dict size $in_band] == 0}] \
  [string trim [format "%d signal nets or pins on M6 below %.2f um, of %d places on M6, none allowed %s" \
    [dict size $in_band] [expr {$band_top / $dbu}] $places [lrange [dict keys $in_band] 0 4]]]

# ABSTRACT
# The top routes over the slice as its LEF allows, so the obstructions on M6 must leave the
# band open.
set channel [open $::env(CHECK_ABSTRACT)]
set lef [read $channel]
close $channel
set height 0.0
regexp {\n\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;} $lef -> height
set lef_band [expr {$height / 3.0}]
set obstruction [string range $lef [string first "\n  OBS" $lef] end]
set layer ""
set blocked {}
set rectangles 0
foreach line [split [string range $obstruction 0 [string first "\n  END" $obstruction]] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x_low y_low x_high y_high]} {
    incr rectangles
    if {min($y_low, $y_high) < $lef_band - 0.0005} {
      lappend blocked [string trim $line]
    }
  }
}
target band_abstract [expr {$height > 0 && $rectangles > 0 && [llength $blocked] == 0}] \
  [string trim [format "%d of %d M6 obstructions of the abstract reach below %.2f um, none allowed %s" \
    [llength $blocked] $rectangles $lef_band [lrange $blocked 0 2]]]
finish

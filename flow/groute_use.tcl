# ROUTE GUIDES
# Boxes by layer, in microns.
proc read_guides {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set guides [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] == 5} {
      lassign $line x_low y_low x_high y_high layer
      dict lappend guides $layer [list [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
        [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
    }
  }
  close $file
  return $guides
}

# Horizontal runs of a layer that cross the line x between low and high; boxes of one gcell are
# via landings and are left out.
proc count_crossings {guides layer x low high} {
  set count 0
  if {![dict exists $guides $layer]} {
    return 0
  }
  foreach box [dict get $guides $layer] {
    lassign $box x_low y_low x_high y_high
    set y [expr {($y_low + $y_high) / 2}]
    if {$x_high - $x_low > $y_high - $y_low && $x_low < $x && $x < $x_high && $low <= $y && $y < $high} {
      incr count
    }
  }
  return $count
}

# FREE TRACKS
# Tracks of a horizontal layer between low and high at the line x that no supply wire, blockage
# or macro shape takes, with the layer's spacing kept.
proc free_tracks {block layer_name x low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

  set taken {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]} {
          lappend taken [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]} {
      lappend taken [list [$box yMin] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set transform [$inst getTransform]
    foreach box $boxes {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      if {[$rect xMin] <= $x && $x <= [$rect xMax]} {
        lappend taken [list [$rect yMin] [$rect yMax]]
      }
    }
  }

  set free 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y < $low * $dbu || $y >= $high * $dbu} {
      continue
    }
    set open 1
    foreach span $taken {
      if {$y + $keep > [lindex $span 0] && $y - $keep < [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return $free
}

# OVERFLOW
# The router's final table of resources, demand and overflow by layer, and its tightest area.
proc overflow_table {output} {
  set lines {}
  set inside 0
  foreach line [split $output "\n"] {
    if {[string match "*Final congestion report*" $line]} {
      set inside 1
      continue
    }
    if {$inside} {
      lappend lines $line
      if {[regexp {^Total} $line]} {
        set inside 0
      }
    } elseif {[regexp {Tightest area.*} $line tightest]} {
      lappend lines "" $tightest
    }
  }
  return [join $lines "\n"]
}

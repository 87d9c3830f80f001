source [file dirname [info script]]/check_common.tcl
read_level
set die [$block getDieArea]

proc edge_of {box} {
  global die
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

# The die edge nearest a point.
proc nearest_edge {x y} {
  global die
  set distances [list \
    [list [expr {$y - [$die yMin]}] south] [list [expr {[$die yMax] - $y}] north] \
    [list [expr {$x - [$die xMin]}] west] [list [expr {[$die xMax] - $x}] east]]
  return [lindex [lsort -real -index 0 $distances] 0 1]
}

# The slice behind a port's net, past the buffers and inverters on the way.
proc slice_behind {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach pin {A Y} {
          set other [[$inst findITerm $pin] getNet]
          if {$other ne "NULL" && ![dict exists $seen [$other getName]]} {
            lappend nets $other
          }
        }
      }
    }
  }
  return NULL
}

# The top's own chains run through the south margin and the spine centre, so their pins take
# the edge nearest the mean place of the top's scan flops.
if {$level eq "kva_top"} {
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set x_sum [expr {$x_sum + [$box xCenter]}]
      set y_sum [expr {$y_sum + [$box yCenter]}]
      incr count
    }
  }
  set top_chains [expr {$count ? [nearest_edge [expr {$x_sum / $count}] [expr {$y_sum / $count}]] : "none"}]
}

# EDGES
# The slice has every port on its spine edge, drawn at the bottom. At the top the pipe and
# result streams, clock and reset stand on the south edge, the TAP and the test control on
# the west, and each scan data pin on the edge nearest the chains it serves.
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set where [edge_of [$bterm getBBox]]
  if {$level eq "kva_slice"} {
    set want south
  } elseif {[regexp {^(pipe_|res_)} $name] || $name in {clk rst_n}} {
    set want south
  } elseif {$name in {tck tms tdi tdo trst_n scan_clk scan_en}} {
    set want west
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]} $name -> direction bit] && $bit >= 128} {
    set want $top_chains
  } elseif {[regexp {^scan_(in|out)\[} $name]} {
    set slice [slice_behind [$bterm getNet]]
    if {$slice eq "NULL"} {
      set want "a slice"
    } else {
      set box [$slice getBBox]
      set want [nearest_edge [$box xCenter] [$box yCenter]]
    }
  } else {
    set want "an edge of the plan"
  }
  if {$where ne $want} {
    lappend wrong "$name on $where, wants $want"
  }
}
target pin_edges [expr {$pins > 0 && [llength $wrong] == 0}] \
  [string trim "[llength $wrong] of $pins signal pins off their edge [lrange $wrong 0 4]"]
finish

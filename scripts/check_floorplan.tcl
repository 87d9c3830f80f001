source [file dirname [info script]]/../flow/lef.tcl
read_def $::env(FLOW_DEF)

set level $::env(FLOW_LEVEL)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set passed 0
set failed 0
set listed 0

# OPEN ITEMS
# A miss listed in signoff/pending under LEVEL_CHECK is still printed as a failure, but does
# not fail the run.
set pending_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    lappend pending_keys [lindex [split [string trim $line]] 0]
  }
  close $channel
}

proc check {name ok detail} {
  global passed failed listed level pending_keys
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } elseif {"${level}_$name" in $pending_keys} {
    incr listed
    puts "FAIL $name: $detail (listed in signoff/pending as ${level}_$name)"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# LIMITS OF THE SPECIFICATION
if {$level eq "kva_slice"} {
  set utilization_limit 63.0
  set aspect 1.4
  set top_layer M6
  set chains 16
} else {
  set utilization_limit 100.0
  set aspect 0
  set top_layer M7
  set chains 8
}
set hop_limit 40.0
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]

# OUTLINE AND UTILIZATION
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
check utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of the core (cells, taps and macros), limit %.0f%%" $utilization $utilization_limit]
if {$aspect > 0} {
  set ratio [expr {$die_width / $die_height}]
  check aspect [expr {abs($ratio - $aspect) <= 0.02 * $aspect}] [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $ratio]
}

# PINS
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong {}
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set where [side $bterm]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
    lappend high $name
  }
  if {$level eq "kva_slice"} {
    set want south
  } elseif {[regexp {^(pipe_|res_|clk$|rst_n$)} $name]} {
    set want south
  } elseif {$name in {tck tms tdi tdo trst_n scan_clk scan_en}} {
    set want west
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]} $name -> kind bit]} {
    set want [expr {$bit >= 128 || ($bit / 16) >= 4 ? "south" : "north"}]
  } else {
    set want unknown
  }
  if {$where ne $want} {
    lappend wrong "$name on $where, wants $want"
  }
}
check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
check pin_layers [expr {[llength $high] == 0}] "[llength $high] pins above $top_layer [lrange $high 0 4]"
if {$level eq "kva_top"} {
  # The plan spreads the pipe and result pins from the middle of the west south slice to the
  # middle of the east one.
  set south {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
      lappend south [[$inst getBBox] xCenter]
    }
  }
  set far {}
  if {[llength $south] < 2} {
    lappend far "(no south row of slices found)"
  } else {
    set low [tcl::mathfunc::min {*}$south]
    set high [tcl::mathfunc::max {*}$south]
    foreach bterm [$block getBTerms] {
      set x [[$bterm getBBox] xCenter]
      if {[regexp {^(pipe_|res_)} [$bterm getName]] && ($x < $low || $x > $high)} {
        lappend far [$bterm getName]
      }
    }
  }
  check pipe_pins_span [expr {[llength $far] == 0}] "[llength $far] pipe or result pins outside the span from the middle of the west south slice to the middle of the east one [lrange $far 0 4]"
}

# MACROS
set bad {}
if {$level eq "kva_slice"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $middle}]
    set want [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      lappend bad "[$inst getName] [$inst getOrient] wants $want"
    }
    if {[$box yMin] < [$die yMax] / 3} {
      lappend bad "[$inst getName] reaches into the band"
    }
  }
  check macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
} else {
  set spine [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set want [expr {[$box yMin] >= $spine ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
      lappend bad "[$inst getName] [$inst getOrient] wants $want"
    }
  }
  check macro_count [expr {[llength $macros] == 8}] "[llength $macros] slices"
}
check macro_orientation [expr {[llength $bad] == 0}] "[llength $bad] wrong [lrange $bad 0 3]"

# KEEP-OUTS
# No cell may sit within a micron of a macro, and the slice keeps its own M6 wires out of the
# band, which the blockages must cover but for the supply straps that cross it.
set halo [expr {int(1.0 * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
check macro_halo [expr {$intruders == 0}] "$intruders cells within 1 um of a macro"
if {$level eq "kva_slice"} {
  set m6 [$tech findLayer M6]
  set band_top [expr {[$die yMax] / 3}]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box yMin] < $band_top} {
      lappend covered [list [$box yMin] [$box yMax]]
    }
  }
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMax] <= $band_top} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set reach [$die yMin]
  set gaps {}
  foreach span [lsort -integer -index 0 $covered] {
    if {[lindex $span 0] > $reach} {
      lappend gaps [list $reach [lindex $span 0]]
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  if {$reach < $band_top} {
    lappend gaps [list $reach $band_top]
  }
  set loose 0
  foreach gap $gaps {
    lassign $gap low high
    set filled [llength [lmap strap $straps {expr {[lindex $strap 0] >= $low && [lindex $strap 1] <= $high ? 1 : [continue]}}]]
    if {!$filled || $high - $low > 1.0 * $dbu} {
      incr loose
    }
  }
  check band_blockage [expr {[llength $covered] > 0 && $loose == 0}] \
    [format "band of %.1f um closed on M6 but for %d gaps, %d of them without a strap or over 1 um" [um $band_top] [llength $gaps] $loose]
}

# ROUTING LAYERS
set setting [lindex [split $::env(FLOW_ROUTING_LAYERS) -] end]
check routing_setting [expr {$setting eq $top_layer}] "the flow routes up to $setting, the specification $top_layer"
set above 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        incr above
      }
    }
  }
}
check routing_layers [expr {$above == 0}] "$above signal wire shapes above $top_layer"

# SCAN CHAINS
# Chains are traced through the netlist from each scan input, so the check does not rest on
# the stitching's own report.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / $::dbu}] [expr {[$box yCenter] / $::dbu}]]
}
# A flop with an asynchronous clear is a scan cell behind a multiplexer selected by scan_en,
# entered at its A1. A flop fed only by such a flop, a synchronizer's second stage, shifts
# with it and follows it on the chain.
proc from_port {net name} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc scan_multiplexer {inst} {
  return [expr {[string match AO22* [[$inst getMaster] getName]] && [from_port [[$inst findITerm A2] getNet] scan_en]}]
}

# The next scan cell or latch behind a net, or the port it ends at, seen through the buffers
# that repair put in, each as its kind and its object. Behind a flop with no scan input of its
# own, the D input of a flop that has no scan input itself is also a scan cell.
proc next_load {net {after_multiplexed 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend loads [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend loads [list latch $inst]
    } elseif {$pin eq "D" && $after_multiplexed && [[$inst getMaster] isSequential] &&
              ![string match SDF* [[$inst getMaster] getName]]} {
      lappend loads [list flop $inst]
    } elseif {$pin eq "A1" && [scan_multiplexer $inst]} {
      foreach load [next_load [[$inst findITerm Y] getNet] 1] {
        lappend loads [list multiplexed [lindex $load 1]]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[next_load $output $after_multiplexed]
      }
    }
  }
  return [lsort -unique $loads]
}
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

set first [expr {$level eq "kva_slice" ? 0 : 128}]
set sizes {}
set worst_hop 0.0
set worst_place none
set problems {}
set stitched 0
set scan_flops_stitched 0
set multiplexed_stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first + $chain}]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$port\] missing"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set previous {}
  set latch_since 0
  set ended 0
  set after_multiplexed 0
  while 1 {
    set loads [next_load $net $after_multiplexed]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain has [llength $loads] successors at [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "port"} {
      set ended [expr {[lindex $loads 0 1] eq "scan_out\[$port\]"}]
      if {!$ended} {
        lappend problems "chain $chain ends at [lindex $loads 0 1], not at scan_out\[$port\]"
      } elseif {$level eq "kva_slice" && !$latch_since} {
        lappend problems "chain $chain has no lockup latch at its end"
      }
      break
    }
    if {$kind eq "latch"} {
      set latch_since 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    incr flops
    if {$kind eq "multiplexed"} {
      incr multiplexed_stitched
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops_stitched
    }
    set after_multiplexed [expr {![string match SDFH* [[$inst getMaster] getName]]}]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {[llength $previous]} {
      lassign $previous last_root last_x last_y
      lassign [centre $inst] x y
      set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$hop > $worst_hop} {
        set worst_hop $hop
        set worst_place "[$inst getName] in chain $chain"
      }
      if {$root ne $last_root && !$latch_since} {
        lappend problems "chain $chain crosses clock branches without a lockup latch at [$inst getName]"
      }
    }
    set previous [concat [list $root] [centre $inst]]
    set latch_since 0
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain breaks at [$inst getName]"
      break
    }
  }
  lappend sizes $flops
  incr stitched $flops
}
set scan_cells 0
set multiplexers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_cells
  } elseif {[scan_multiplexer $inst]} {
    incr multiplexers
  }
}
check chain_count [expr {[llength $sizes] == $chains && [llength $problems] == 0}] \
  "[llength $sizes] of $chains chains traced [lrange $problems 0 3]"
check chain_cover [expr {$scan_flops_stitched == $scan_cells && $multiplexed_stitched == $multiplexers}] \
  "$scan_flops_stitched of $scan_cells scan flops and $multiplexed_stitched of $multiplexers flops behind a scan multiplexer on the chains, [expr {$stitched - $scan_flops_stitched - $multiplexed_stitched}] stages shifting behind them"
if {[llength $sizes]} {
  set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
  check chain_balance [expr {$spread <= 1}] "[tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops a chain"
}
check chain_hops [expr {$worst_hop <= $hop_limit}] [format "longest hop %.1f um, limit %.0f um, to %s" $worst_hop $hop_limit $worst_place]

puts "$passed passed, $failed failed, $listed failed and listed as open"
if {$failed} {
  exit 1
}

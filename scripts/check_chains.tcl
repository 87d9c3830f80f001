source [file dirname [info script]]/check_common.tcl
read_level

# CHAINS OF THE LEVEL
# Slice s takes scan_in[15:0] as chains 16s to 16s+15 of the top, and the top's own chains
# are scan_in[135:128].
if {$level eq "kva_slice"} {
  set chains 16
  set first 0
} else {
  set chains 8
  set first 128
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

# The scan cell, lockup latch or scan_out port behind a net, seen through the buffers and
# inverters that repair put on the scan path. Behind a flop with no scan input of its own, the
# D input of a flop that has no scan input itself is also a scan cell.
proc successors {net {after_multiplexed 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst]
    } elseif {$pin eq "D" && $after_multiplexed && [[$inst getMaster] isSequential] &&
              ![string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A1" && [scan_multiplexer $inst]} {
      foreach next [successors [[$inst findITerm Y] getNet] 1] {
        lappend found [list multiplexed [lindex $next 1]]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[successors $output $after_multiplexed]
      }
    }
  }
  return [lsort -unique $found]
}

# A cell's clock branch is the clock gate, port or other cell found by tracing its clock pin
# back through the tree's buffers and inverters.
proc clock_branch {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / $::dbu}] [expr {[$box yCenter] / $::dbu}]]
}

# TRACE
set sizes {}
set scan_flops_on_chains 0
set multiplexed_on_chains 0
set broken {}
set missing_lockups {}
set worst_hop 0.0
set worst_place none
set on_chains 0
set instances [llength [$block getInsts]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first + $chain}]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$port\] missing"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set previous {}
  set latched 0
  set steps 0
  set after_multiplexed 0
  while 1 {
    set next [successors $net $after_multiplexed]
    if {[llength $next] != 1} {
      lappend broken "scan_in\[$port\] has [llength $next] successors at [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$port\]"} {
        lappend broken "scan_in\[$port\] ends at $object"
      } elseif {$level eq "kva_slice" && !$latched} {
        lappend missing_lockups "scan_out\[$port\] without a lockup latch before it"
      }
      lappend sizes $flops
      incr on_chains $flops
      break
    }
    if {[incr steps] > $instances} {
      lappend broken "scan_in\[$port\] loops"
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    incr flops
    if {$kind eq "multiplexed"} {
      incr multiplexed_on_chains
    } elseif {[string match SDFH* [[$object getMaster] getName]]} {
      incr scan_flops_on_chains
    }
    set after_multiplexed [expr {![string match SDFH* [[$object getMaster] getName]]}]
    set branch [clock_branch [[$object findITerm CLK] getNet]]
    lassign [centre $object] x y
    if {[llength $previous]} {
      lassign $previous last_branch last_x last_y last_name
      set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$hop > $worst_hop} {
        set worst_hop $hop
        set worst_place "from $last_name to [$object getName] on scan_in\[$port\]"
      }
      if {$branch ne $last_branch && !$latched} {
        lappend missing_lockups "[$object getName] on scan_in\[$port\], from $last_branch to $branch"
      }
    }
    set previous [list $branch $x $y [$object getName]]
    set latched 0
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "scan_in\[$port\] breaks at [$object getName]"
      break
    }
  }
}

# CHAIN TARGETS
# Every scan flop and every scan multiplexer's flop is on a chain. A stage that shifts behind a
# multiplexed flop is on the chain with it, or the chain breaks there.
set scan_flops 0
set multiplexers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[scan_multiplexer $inst]} {
    incr multiplexers
  }
}
target routed_chains [expr {[llength $sizes] == $chains && [llength $broken] == 0}] \
  [string trim "[llength $sizes] of $chains chains run from scan_in to scan_out [lrange $broken 0 3]"]
set following [expr {$on_chains - $scan_flops_on_chains - $multiplexed_on_chains}]
target routed_chain_cover [expr {$scan_flops > 0 && $scan_flops_on_chains == $scan_flops && $multiplexed_on_chains == $multiplexers}] \
  "$scan_flops_on_chains of $scan_flops scan flops and $multiplexed_on_chains of $multiplexers flops behind a scan multiplexer on the chains, $following stages shifting behind them"
if {[llength $sizes]} {
  set shortest [tcl::mathfunc::min {*}$sizes]
  set longest [tcl::mathfunc::max {*}$sizes]
} else {
  set shortest 0
  set longest 0
}
target routed_chain_balance [expr {[llength $sizes] == $chains && $longest - $shortest <= 1}] \
  "$shortest to $longest flops a chain, limit one flop apart"
target routed_chain_hops [expr {$on_chains > 0 && $worst_hop <= 40.0}] \
  [format "longest hop %.1f um, %s, limit 40 um" $worst_hop $worst_place]
target routed_lockups [expr {$on_chains > 0 && [llength $missing_lockups] == 0}] \
  [string trim "[llength $missing_lockups] places that need a lockup latch lack one [lrange $missing_lockups 0 3]"]
finish

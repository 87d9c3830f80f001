source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/4_gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(FLOW_CHAINS)
set first_port $::env(FLOW_CHAIN_FIRST)
set lockup_at_end $::env(FLOW_LOCKUP_AT_END)
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# CLOCK BRANCHES
# A cell's branch is the clock gate, port or other cell found by tracing its clock pin back
# through buffers and inverters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}
proc clock_branch {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
  }
  return none
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEGAL PLACES
# The slice is legalized before it is stitched, so that the hops measured here are those that
# detailed placement keeps, and not those of the global placement, which legalization had
# lengthened by up to 5 um. The top is stitched on its global placement, since its repair
# still moves cells far before its legalization.
if {[$block getName] ne "kva_top"} {
  detailed_placement
}

# SCAN CELLS
# A scan cell is a scan flop, entered at SI, or a flop behind a scan multiplexer, entered at the
# multiplexer's A1. Both inputs hang on the scan tie until now. A flop on the same clock net
# whose input comes only from a multiplexed flop (a synchronizer's second stage) shifts with it,
# so the two make one cell of a chain, two flops long, placed side by side in global placement.
# A cell here is its first flop, the centre and clock branch of that flop, its entry pin, and
# its flops, each with a 1 where it passes its bit on inverted.
proc sinks {net {inverters 0}} {
  set found {}
  if {[llength [$net getBTerms]]} {
    lappend found [list port $inverters]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks $output [expr {$inverters + [string match INV* $master]}]]
      }
    } else {
      lappend found [list $iterm $inverters]
    }
  }
  return $found
}
set cells {}
set total 0
foreach entry [[$block findNet scan_tie] getITerms] {
  if {[$entry getIoType] ne "INPUT"} {
    continue
  }
  set inst [$entry getInst]
  if {[[$entry getMTerm] getName] eq "SI"} {
    set flops [list $inst 1]
  } else {
    set flop [[lindex [sinks [[$inst findITerm Y] getNet]] 0 0] getInst]
    set flops {}
    while 1 {
      set next [sinks [[$flop findITerm QN] getNet]]
      lassign [lindex $next 0] iterm inverters
      if {[llength $next] == 1 && $iterm ne "port" && [[$iterm getMTerm] getName] eq "D" &&
          [[[$iterm getInst] findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
        lappend flops $flop [expr {($inverters + 1) % 2}]
        set flop [$iterm getInst]
        continue
      }
      lappend flops $flop 1
      break
    }
  }
  set lead [lindex $flops 0]
  lassign [centre $lead] x y
  lappend cells [list $lead $x $y [clock_branch [[$lead findITerm CLK] getNet]] $entry $flops]
  incr total [expr {[llength $flops] / 2}]
}
if {$total < $chains} {
  error "$total scan flops for $chains chains"
}
proc flop_count {cell} {
  return [expr {[llength [lindex $cell 5]] / 2}]
}

# ORDER BY LOCATION
# Reversing a stretch of a chain (two-opt, within a window of 60 cells, three passes) shortens its hops, with the chain's ports held as its ends. The square of
# each hop is counted, so that one long hop costs more than several short ones, and a change of
# clock branch costs as much as a hop of 15 um, since it takes a lockup latch.
proc pin_centre {name} {
  set box [[ord::get_db_block] findBTerm $name]
  set box [$box getBBox]
  return [list NULL [$box xCenter] [$box yCenter] port]
}
proc distance {a b} {
  set hop [expr {(abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])) / 1000.0}]
  return [expr {$hop * $hop + ([lindex $a 3] ne [lindex $b 3] ? 225.0 : 0.0)}]
}
# A reversal may not bring in a hop over the limit that is longer than both hops it takes out,
# since the squares alone can trade one long hop for two shorter ones. The wire to a port does
# not count as a hop.
proc cell_hop {a b} {
  return [expr {"port" in [list [lindex $a 3] [lindex $b 3]] ? 0 : [hop $a $b]}]
}
proc untangle {cells start end limit} {
  set path [concat [list $start] $cells [list $end]]
  set last [expr {[llength $path] - 2}]
  set better 1
  for {set pass 0} {$better && $pass < 3} {incr pass} {
    set better 0
    for {set i 1} {$i < $last} {incr i} {
      set before [lindex $path [expr {$i - 1}]]
      set first [lindex $path $i]
      for {set j [expr {$i + 1}]} {$j <= min($last, $i + 60)} {incr j} {
        set final [lindex $path $j]
        set after [lindex $path [expr {$j + 1}]]
        set gain [expr {[distance $before $first] + [distance $final $after] - [distance $before $final] - [distance $first $after]}]
        set longest [expr {max([cell_hop $before $final], [cell_hop $first $after])}]
        if {$gain > 0 && ($longest <= $limit || $longest <= max([cell_hop $before $first], [cell_hop $final $after]))} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set first [lindex $path $i]
          set better 1
        }
      }
    }
  }
  return [lrange $path 1 end-1]
}

# One way runs through every scan cell from the first chain's input, always to the nearest cell
# left, where a cell on the same clock branch counts 5 um nearer, and is then cut into chains
# whose counts differ by one at most. The registers lie in separate groups (channels between
# SRAMs, the band, the top's margin and spine), so the cells that the way leaves behind are
# moved afterwards into the gap between two cells where they lengthen it least.
proc hop {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}
proc excess {way i j limit} {
  if {$i < 0 || $j >= [llength $way]} {
    return 0
  }
  return [expr {max(0, [hop [lindex $way $i] [lindex $way $j]] - $limit)}]
}
# A run of up to 40 cells on one side of a long hop, with short hops inside it, is moved into
# the gap where it adds least, either way round. A run is moved only where the length of hops
# beyond the limit falls. It works from the end of the way, where the cells left behind
# gather, and gives up after 300 long hops, which only separate groups of registers (the
# top's margin and spine) leave. Only gaps next to cells near the run's end at the long hop
# are tried.
proc relocate {way limit} {
  set tries 0
  for {set i [expr {[llength $way] - 1}]} {$i > 0 && $tries < 300} {incr i -1} {
    if {[excess $way [expr {$i - 1}] $i $limit] == 0} {
      continue
    }
    incr tries
    set done 0
    foreach side {after before} {
      set fixed [lindex $way [expr {$side eq "after" ? $i : $i - 1}]]
      set near {}
      for {set p 0} {$p < [llength $way]} {incr p} {
        if {[hop [lindex $way $p] $fixed] <= $limit} {
          lappend near $p
        }
      }
      for {set length 1} {$length <= 40 && !$done} {incr length} {
        if {$side eq "after"} {
          set first $i
          set last [expr {$i + $length - 1}]
        } else {
          set first [expr {$i - $length}]
          set last [expr {$i - 1}]
        }
        if {$first < 0 || $last >= [llength $way]} {
          break
        }
        if {$length > 1 && [excess $way [expr {$side eq "after" ? $last - 1 : $first}] [expr {$side eq "after" ? $last : $first + 1}] $limit] > 0} {
          break
        }
        set joined [expr {$first > 0 && $last + 1 < [llength $way] ? max(0, [hop [lindex $way [expr {$first - 1}]] [lindex $way [expr {$last + 1}]]] - $limit) : 0}]
        set freed [expr {[excess $way [expr {$first - 1}] $first $limit] + [excess $way $last [expr {$last + 1}] $limit] - $joined}]
        if {$freed <= 0} {
          continue
        }
        set run [lrange $way $first $last]
        set rest [lreplace $way $first $last]
        set best -1
        set best_cost 0
        foreach p $near {
          if {$p >= $first && $p <= $last} {
            continue
          }
          set q [expr {$p > $last ? $p - $length : $p}]
          foreach j [list $q [expr {$q + 1}]] {
            if {$j < 0 || $j > [llength $rest]} {
              continue
            }
            foreach turned {0 1} {
              set piece [expr {$turned ? [lreverse $run] : $run}]
              set in [expr {$j > 0 ? [hop [lindex $rest [expr {$j - 1}]] [lindex $piece 0]] : 0}]
              set out [expr {$j < [llength $rest] ? [hop [lindex $piece end] [lindex $rest $j]] : 0}]
              if {$in > $limit || $out > $limit || $freed + [excess $rest [expr {$j - 1}] $j $limit] <= 0} {
                continue
              }
              set cost [expr {$in + $out - ($j > 0 && $j < [llength $rest] ? [hop [lindex $rest [expr {$j - 1}]] [lindex $rest $j]] : 0)}]
              if {$best < 0 || $cost < $best_cost} {
                set best $j
                set best_cost $cost
                set best_piece $piece
              }
            }
          }
        }
        if {$best >= 0} {
          set way [linsert $rest $best {*}$best_piece]
          set done 1
          set i [expr {($best <= $first ? $first + $length : $first) + 1}]
        }
      }
      if {$done} {
        break
      }
    }
  }
  return $way
}

# Positions in the way of the cells within the limit of a cell, from a grid of 10 um buckets.
proc near_cells {way grid cell limit} {
  global dbu
  set bucket [expr {10 * $dbu}]
  set reach [expr {$limit / $bucket + 1}]
  set cx [expr {[lindex $cell 1] / $bucket}]
  set cy [expr {[lindex $cell 2] / $bucket}]
  set found {}
  for {set bx [expr {$cx - $reach}]} {$bx <= $cx + $reach} {incr bx} {
    for {set by [expr {$cy - $reach}]} {$by <= $cy + $reach} {incr by} {
      if {[dict exists $grid "$bx $by"]} {
        foreach position [dict get $grid "$bx $by"] {
          if {[hop $cell [lindex $way $position]] <= $limit} {
            lappend found $position
          }
        }
      }
    }
  }
  return $found
}

# A long hop between positions i - 1 and i is mended by reversing the stretch of the way
# between it and another hop, where that gives two hops within the limit: the way then runs
# from the cell before the long hop to a cell near it, back along the stretch, and on from its
# far end. Of the cells near the cell before the long hop, the one that adds the least length is
# taken, and the way's own end may close the stretch. The new way, or nothing.
proc reverse_hop {way grid i limit} {
  set last [expr {[llength $way] - 1}]
  set before [lindex $way [expr {$i - 1}]]
  set first [lindex $way $i]
  set best {}
  foreach j [near_cells $way $grid $before $limit] {
    if {$j == $i - 1} {
      continue
    }
    set near [lindex $way $j]
    # The stretch runs from the long hop to the near cell, on either side of it.
    if {$j >= $i} {
      set from $i
      set to $j
      set outer [expr {$j < $last ? [lindex $way [expr {$j + 1}]] : {}}]
      set inner $first
      set old [expr {[llength $outer] ? [hop $near $outer] : 0}]
    } else {
      set from [expr {$j + 1}]
      set to [expr {$i - 1}]
      set outer $first
      set inner [lindex $way $from]
      set old [hop $near $inner]
    }
    set new [expr {[llength $outer] ? [hop $inner $outer] : 0}]
    if {$new > $limit && $new >= $old} {
      continue
    }
    set cost [expr {[hop $before $near] + $new - $old}]
    if {[llength $best] == 0 || $cost < [lindex $best 0]} {
      set best [list $cost $from $to]
    }
  }
  if {[llength $best] == 0} {
    return {}
  }
  lassign $best cost from to
  return [concat [lrange $way 0 [expr {$from - 1}]] [lreverse [lrange $way $from $to]] [lrange $way [expr {$to + 1}] end]]
}

# A long hop out of a dead end, such as a channel between SRAMs whose cells the way took on its
# way in, has no second hop to exchange with. A stretch of the way elsewhere that runs from near
# one side of the long hop to near the other is folded instead: the way crosses the long hop
# over the stretch's two end cells and about every other cell between them, and the stretch
# keeps the rest. A cell goes to the other side of the fold where its turn would make a hop over
# the limit. The shortest stretch whose new hops all stay within the limit is taken. The new
# way, or nothing.
proc fold_hop {way grid i limit} {
  set last [expr {[llength $way] - 1}]
  set after_end [lindex $way [expr {$i - 1}]]
  set before_start [lindex $way $i]
  foreach position [near_cells $way $grid $after_end $limit] {
    set near_end($position) 1
  }
  set near_start [near_cells $way $grid $before_start $limit]
  for {set length 1} {$length <= 400} {incr length} {
    foreach position $near_start {
      foreach other [list [expr {$position - $length}] [expr {$position + $length}]] {
        if {![info exists near_end($other)]} {
          continue
        }
        set from [expr {min($position, $other)}]
        set to [expr {max($position, $other)}]
        if {$to >= $i - 1 && $from <= $i} {
          continue
        }
        set keep {}
        set crossing [list [lindex $way $from]]
        set kept_last [expr {$from > 0 ? [lindex $way [expr {$from - 1}]] : {}}]
        for {set k [expr {$from + 1}]} {$k < $to} {incr k} {
          set cell [lindex $way $k]
          set fits_keep [expr {[llength $kept_last] == 0 || [hop $kept_last $cell] <= $limit}]
          if {$fits_keep && ([llength $keep] < [llength $crossing] - 1 || [hop [lindex $crossing end] $cell] > $limit)} {
            lappend keep $cell
            set kept_last $cell
          } else {
            lappend crossing $cell
          }
        }
        lappend crossing [lindex $way $to]
        if {$other != $from} {
          set crossing [lreverse $crossing]
        }
        set pairs [list $after_end [lindex $crossing 0] [lindex $crossing end] $before_start]
        foreach run [list $keep $crossing] {
          foreach x [lrange $run 0 end-1] y [lrange $run 1 end] {
            lappend pairs $x $y
          }
        }
        set outside [concat [expr {$from > 0 ? [list [lindex $way [expr {$from - 1}]]] : {}}] $keep \
          [expr {$to < $last ? [list [lindex $way [expr {$to + 1}]]] : {}}]]
        foreach x [lrange $outside 0 end-1] y [lrange $outside 1 end] {
          lappend pairs $x $y
        }
        set within 1
        foreach {x y} $pairs {
          if {[hop $x $y] > $limit} {
            set within 0
            break
          }
        }
        if {!$within} {
          continue
        }
        if {$to < $i - 1} {
          return [concat [lrange $way 0 [expr {$from - 1}]] $keep [lrange $way [expr {$to + 1}] [expr {$i - 1}]] \
            $crossing [lrange $way $i end]]
        }
        return [concat [lrange $way 0 [expr {$i - 1}]] $crossing [lrange $way $i [expr {$from - 1}]] $keep \
          [lrange $way [expr {$to + 1}] end]]
      }
    }
  }
  return {}
}

# A long hop out of a dead end that the way went into at its mouth, such as a channel between
# SRAMs, is mended by turning back inside it: the stretch from the mouth to the long hop is
# walked in over about every other cell and out over the rest, so that the long hop starts from
# the mouth. The stretch whose longest new hop is shortest is taken, the shortest stretch that
# brings every hop within the limit first. The new way, or nothing where no stretch shortens the
# long hop.
proc turn_back {way i limit} {
  set after_end [lindex $way [expr {$i - 1}]]
  set before_start [lindex $way $i]
  set best {}
  for {set from [expr {$i - 3}]} {$from >= max(1, $i - 400)} {incr from -1} {
    set inward [list [lindex $way $from]]
    set outward [list [lindex $way [expr {$from + 1}]]]
    for {set k [expr {$from + 2}]} {$k < $i} {incr k} {
      set cell [lindex $way $k]
      set fits_in [expr {[hop [lindex $inward end] $cell] <= $limit}]
      set fits_out [expr {[hop [lindex $outward end] $cell] <= $limit}]
      if {$fits_in && (!$fits_out || [llength $inward] <= [llength $outward])} {
        lappend inward $cell
      } else {
        lappend outward $cell
      }
    }
    set longest [expr {max([hop [lindex $inward end] [lindex $outward end]], [hop [lindex $outward 0] $before_start])}]
    foreach run [list $inward $outward] {
      foreach x [lrange $run 0 end-1] y [lrange $run 1 end] {
        set longest [expr {max($longest, [hop $x $y])}]
      }
    }
    if {$longest < [hop $after_end $before_start] && ([llength $best] == 0 || $longest < [lindex $best 0])} {
      set best [list $longest [concat [lrange $way 0 [expr {$from - 1}]] $inward [lreverse $outward] [lrange $way $i end]]]
      if {$longest <= $limit} {
        break
      }
    }
  }
  return [lindex $best 1]
}

# Hops over the limit that are left are mended by reversals, or else by folds, or else by
# turning back at either side, until none is left or nothing shortens the ones that are.
proc shorten_hops {way limit} {
  global dbu
  set bucket [expr {10 * $dbu}]
  for {set round 0} {$round < 500} {incr round} {
    set grid {}
    set position 0
    foreach cell $way {
      dict lappend grid "[expr {[lindex $cell 1] / $bucket}] [expr {[lindex $cell 2] / $bucket}]" $position
      incr position
    }
    set mended {}
    for {set i 1} {$i < [llength $way] && [llength $mended] == 0} {incr i} {
      if {[hop [lindex $way [expr {$i - 1}]] [lindex $way $i]] <= $limit} {
        continue
      }
      set mended [reverse_hop $way $grid $i $limit]
      if {[llength $mended] == 0} {
        set mended [fold_hop $way $grid $i $limit]
      }
      if {[llength $mended] == 0} {
        set mended [turn_back $way $i $limit]
      }
      if {[llength $mended] == 0} {
        set mended [lreverse [turn_back [lreverse $way] [expr {[llength $way] - $i}] $limit]]
      }
    }
    if {[llength $mended] == 0} {
      break
    }
    set way $mended
  }
  return $way
}

# Keys of the buckets on the square ring at a given distance around a bucket.
proc ring_keys {cx cy ring} {
  if {$ring == 0} {
    return [list "$cx $cy"]
  }
  set keys {}
  for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
    lappend keys "$bx [expr {$cy - $ring}]" "$bx [expr {$cy + $ring}]"
  }
  for {set by [expr {$cy - $ring + 1}]} {$by < $cy + $ring} {incr by} {
    lappend keys "[expr {$cx - $ring}] $by" "[expr {$cx + $ring}] $by"
  }
  return $keys
}
proc nearest_way {cells here} {
  global dbu
  set bucket [expr {10 * $dbu}]
  set grid {}
  foreach cell $cells {
    dict lappend grid "[expr {[lindex $cell 1] / $bucket}] [expr {[lindex $cell 2] / $bucket}]" $cell
  }
  set way {}
  set left [llength $cells]
  while {$left > 0} {
    set cx [expr {[lindex $here 1] / $bucket}]
    set cy [expr {[lindex $here 2] / $bucket}]
    set best {}
    set best_cost 0
    for {set ring 0} {[llength $best] == 0 || ($ring - 1) * $bucket <= $best_cost + 5 * $dbu} {incr ring} {
      foreach key [ring_keys $cx $cy $ring] {
        if {![dict exists $grid $key]} {
          continue
        }
        foreach cell [dict get $grid $key] {
          set cost [expr {abs([lindex $cell 1] - [lindex $here 1]) + abs([lindex $cell 2] - [lindex $here 2])}]
          if {[lindex $cell 3] eq [lindex $here 3]} {
            set cost [expr {$cost - 5 * $dbu}]
          }
          if {[llength $best] == 0 || $cost < $best_cost} {
            set best $cell
            set best_cost $cost
            set best_key $key
          }
        }
      }
    }
    lappend way $best
    set members [dict get $grid $best_key]
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    if {[llength $members]} {
      dict set grid $best_key $members
    } else {
      dict unset grid $best_key
    }
    set here $best
    incr left -1
  }
  return $way
}
# The way can also sweep the cells from west to east in stripes of a given width, taking
# the nearest cell within each stripe, so that cells left behind are never far. Each stripe's
# cells left behind are placed back before the next stripe starts from its last cell, since a
# few left at the far end of a stripe had pulled the next stripe's start 87 um away.
proc striped_way {cells here width limit {westward 0}} {
  if {$width <= 0} {
    return [nearest_way $cells $here]
  }
  set west [lindex [lsort -integer -index 1 $cells] 0 1]
  set stripes {}
  foreach cell $cells {
    dict lappend stripes [expr {([lindex $cell 1] - $west) / $width}] $cell
  }
  set way {}
  foreach stripe [lsort -integer [expr {$westward ? "-decreasing" : "-increasing"}] [dict keys $stripes]] {
    lappend way {*}[shorten_hops [relocate [nearest_way [dict get $stripes $stripe] $here] $limit] $limit]
    set here [lindex $way end]
  }
  return $way
}

# GROUPS
# Every way sweeps east in stripes of 30 um. One nearest-cell way over the whole slice left a
# 59 um hop on one placement, and the stripes kept every hop near 30 um.
# The top's scan flops stand in two groups about 135 um apart, the south margin with the port
# registers and the spine. Each group gets whole chains of its own, the margin's first, so that
# no chain crosses between them. Its way starts at its westmost cell and sweeps east in stripes
# of 30 um, about the spine's height, since one way over the whole spine left a few hundred
# cells behind, too far apart to place back. Global placement keeps a whole number of chains'
# worth in the margin where it can. Where the count misses, one chain crosses (below).

# The specification allows 40 um between consecutive scan cells. The chains are held to 30 um
# here, which leaves room for the moves of the lockup latches' legalization and of repair.
set hop_limit [expr {30 * $dbu}]

set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set groups [list [list $cells $chains $extra [pin_centre "scan_in\[$first_port\]"] [expr {30 * $dbu}]]]
set grouped 0
if {[$block getName] eq "kva_top"} {
  set margin_top [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set margin_top [expr {min($margin_top, [[$inst getBBox] yMin])}]
    }
  }
  set south {}
  set spine {}
  set south_flops 0
  foreach cell $cells {
    if {[lindex $cell 2] < $margin_top} {
      lappend south $cell
      incr south_flops [flop_count $cell]
    } else {
      lappend spine $cell
    }
  }
  set south_chains [expr {round($south_flops * double($chains) / $total)}]
  set surplus [expr {$south_flops - $south_chains * $base}]
  puts [format "scan flops in the south margin %d, at the spine %d, %d chains of %d or %d" \
    $south_flops [expr {$total - $south_flops}] $chains $base [expr {$base + 1}]]
  if {$south_chains > 0 && $south_chains < $chains && $surplus >= 0 && $surplus <= min($south_chains, $extra) &&
      $extra - $surplus <= $chains - $south_chains} {
    set groups {}
    foreach members [list $south $spine] count [list $south_chains [expr {$chains - $south_chains}]] \
        longer [list $surplus [expr {$extra - $surplus}]] {
      set west [lindex [lsort -integer -index 1 $members] 0]
      lappend groups [list $members $count $longer $west [expr {30 * $dbu}]]
    }
    set grouped 1
  } else {
    set bridged 1
  }
}

# Takes the first flops of a way for a chain of the given size. Where a cell of two flops would
# cross the end of the chain, the next cell of one flop comes before it. The chain, and the way
# left.
proc take {way size} {
  set taken {}
  set filled 0
  set position 0
  while {$filled < $size} {
    if {$filled + [flop_count [lindex $way $position]] > $size} {
      set later [expr {$position + 1}]
      while {$later < [llength $way] && [flop_count [lindex $way $later]] > 1} {
        incr later
      }
      if {$later == [llength $way]} {
        error "no cell of one flop left to end a chain of $size"
      }
      set way [linsert [lreplace $way $later $later] $position [lindex $way $later]]
    }
    lappend taken [lindex $way $position]
    incr filled [flop_count [lindex $way $position]]
    incr position
  }
  return [list $taken [lrange $way $position end]]
}
proc chain_size {chain} {
  global base extra
  return [expr {$base + ($chain < $extra ? 1 : 0)}]
}

# SPINE ENDS
# Beyond the spine's centre and arrival strips, each end of the spine holds only the port strips
# of a north and a south slice, about 48 um apart across it, and the west end's strips stand
# about 107 um from the next scan flop, since each strip lies under its slice's request pins.
# Stripes across the whole spine crossed between the two strips at every stripe (seven hops of
# 45 to 59 um). Each end is cut from the rest at the widest gap in x on its side of the middle,
# and the way runs west along its south strip, back east along its north strip, through the
# middle, east along the north strip at the east end and back west along its south strip, so
# each end is crossed once.
proc spine_way {cells width limit} {
  set xs [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 2}]]
  set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set middle_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  set west_end [expr {[lindex $xs 0] - 1}]
  set east_end [expr {[lindex $xs end] + 1}]
  set west_gap 0
  set east_gap 0
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    if {$b <= $middle_x && $b - $a > $west_gap} {
      set west_gap [expr {$b - $a}]
      set west_end $a
    }
    if {$a >= $middle_x && $b - $a > $east_gap} {
      set east_gap [expr {$b - $a}]
      set east_end $b
    }
  }
  foreach part {west_south west_north middle east_north east_south} {
    set $part {}
  }
  foreach cell $cells {
    lassign $cell lead x y
    set side [expr {$y < $middle_y ? "south" : "north"}]
    if {$x <= $west_end} {
      lappend west_$side $cell
    } elseif {$x >= $east_end} {
      lappend east_$side $cell
    } else {
      lappend middle $cell
    }
  }
  set way {}
  set here [lindex [lsort -integer -index 1 $west_south] end]
  foreach part {west_south west_north middle east_north east_south} westward {1 0 0 0 1} {
    set members [set $part]
    if {[llength $members] == 0} {
      continue
    }
    if {[llength $here] == 0} {
      set here [lindex [lsort -integer -index 1 $members] 0]
    }
    lappend way {*}[shorten_hops [relocate [striped_way $members $here $width $limit $westward] $limit] $limit]
    set here [lindex $way end]
  }
  puts [format "spine ends cut at x %.1f and %.1f um (gaps %.1f and %.1f um), %d and %d scan cells" \
    [expr {$west_end / double($::dbu)}] [expr {$east_end / double($::dbu)}] [expr {$west_gap / double($::dbu)}] \
    [expr {$east_gap / double($::dbu)}] [expr {[llength $west_south] + [llength $west_north]}] \
    [expr {[llength $east_south] + [llength $east_north]}]]
  return $way
}

# BRIDGE BETWEEN MARGIN AND SPINE
# The margin holds the port registers fixed beside their pins, and the spine the crossing
# registers, which must stay on their side, so a margin that holds no whole number of chains
# leaves one chain to cross. Only one chain does: the margin fills whole chains of its own, and
# the flops left over start one chain that ends in the spine. Its margin part ends at the margin
# cell nearest the spine, under a pipe's arrival strip, and its spine part is a stretch of the
# spine's way between whole spine chains, so the chains on either side keep their short hops.
# The hop between the two parts is at least the south slices' height (about 136 um), since the
# channels keep no rows and no other register has a reason to stand between. Every stretch of
# the spine at a chain boundary, against either end of the margin, is weighed, and the pair of
# cells closest between its margin and spine parts is taken.
proc nearest_pair {margin_part spine_part} {
  set high [lrange [lsort -integer -decreasing -index 2 $margin_part] 0 199]
  set low [lrange [lsort -integer -index 2 $spine_part] 0 399]
  set best {}
  foreach a $high {
    foreach b $low {
      set length [hop $a $b]
      if {[llength $best] == 0 || $length < [lindex $best 0]} {
        set best [list $length $a $b]
      }
    }
  }
  return $best
}
set preset {}
if {[info exists bridged]} {
  set groups {}
  set grouped 1
  set margin_chains 0
  set held 0
  while {$held + [chain_size $margin_chains] <= $south_flops} {
    incr held [chain_size $margin_chains]
    incr margin_chains
  }
  set bridge $margin_chains
  set head [expr {$south_flops - $held}]
  set tail [expr {[chain_size $bridge] - $head}]
  set west [lindex [lsort -integer -index 1 $south] 0]
  set south_way [shorten_hops [relocate [striped_way $south $west [expr {30 * $dbu}] $hop_limit] $hop_limit] $hop_limit]
  set spine_way [spine_way $spine [expr {30 * $dbu}] $hop_limit]

  set best {}
  foreach side {west east} {
    set way [expr {$side eq "west" ? $south_way : [lreverse $south_way]}]
    lassign [take $way $head] margin_part margin_rest
    if {$side eq "east"} {
      set margin_rest [lreverse $margin_rest]
    }
    for {set slot 0} {$slot < $chains - $bridge} {incr slot} {
      set before {}
      set rest $spine_way
      for {set chain [expr {$bridge + 1}]} {$chain <= $bridge + $slot} {incr chain} {
        lassign [take $rest [chain_size $chain]] piece rest
        lappend before $piece
      }
      lassign [take $rest $tail] spine_part rest
      set pair [nearest_pair $margin_part $spine_part]
      if {[llength $best] == 0 || [lindex $pair 0] < [lindex $best 0]} {
        set best [list {*}$pair $side $slot $margin_part $margin_rest $spine_part $before $rest]
      }
    }
  }
  lassign $best length near_margin near_spine side slot margin_part margin_rest spine_part before rest

  # The margin part runs from its far end to the cell nearest the spine, and the spine part on
  # from the cell nearest the margin.
  set margin_part [lreverse [shorten_hops [relocate [nearest_way $margin_part $near_margin] $hop_limit] $hop_limit]]
  set spine_part [shorten_hops [relocate [nearest_way $spine_part $near_spine] $hop_limit] $hop_limit]
  for {set chain 0} {$chain < $margin_chains} {incr chain} {
    lassign [take $margin_rest [chain_size $chain]] piece margin_rest
    lappend preset $piece
  }
  lappend preset [concat $margin_part $spine_part]
  lappend preset {*}$before
  for {set chain [expr {$bridge + 1 + $slot}]} {$chain < $chains} {incr chain} {
    lassign [take $rest [chain_size $chain]] piece rest
    lappend preset $piece
  }
  puts [format "chain %d crosses from the margin's %s end (%d flops) to the spine (%d flops) after %d spine chains, hop %.1f um from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $bridge $side $head $tail $slot [expr {[hop [lindex $margin_part end] [lindex $spine_part 0]] / double($dbu)}] \
    [expr {[lindex $margin_part end 1] / double($dbu)}] [expr {[lindex $margin_part end 2] / double($dbu)}] \
    [expr {[lindex $spine_part 0 1] / double($dbu)}] [expr {[lindex $spine_part 0 2] / double($dbu)}]]
}

# The way is cut into chains by their counts of flops.
set order $preset
foreach group $groups {
  lassign $group members count longer here width
  set way [shorten_hops [relocate [striped_way $members $here $width $hop_limit] $hop_limit] $hop_limit]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [take $way [expr {$base + ($chain < $longer ? 1 : 0)}]] taken way
    lappend order $taken
  }
}

# The slice's chains end at their ports on the band. The top's spine chains are far from their
# ports, which would only pull their ends about, so the top holds each chain's end cells.
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set members [lindex $order $chain]
  if {$grouped} {
    lset order $chain [concat [list [lindex $members 0]] [untangle [lrange $members 1 end-1] [lindex $members 0] [lindex $members end] $hop_limit] [list [lindex $members end]]]
  } else {
    lset order $chain [untangle $members [pin_centre "scan_in\[$port\]"] [pin_centre "scan_out\[$port\]"] $hop_limit]
  }
}

# STITCHING
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}
# A lockup latch is clocked with the cell before it and stands at the cell after it, or at the
# scan output, so that its short half cycle has a short wire.
proc lockup {after name data location {out NULL}} {
  global latch_master
  set latch [odb::dbInst_create [ord::get_db_block] $latch_master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  if {$out eq "NULL"} {
    return [output_net $latch Q ${name}_q]
  }
  [$latch findITerm Q] connect $out
  return $out
}

# The scan outputs are tied low until now: their ties and buffers go.
proc free_port {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      set feeds {}
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          lappend feeds [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach feed $feeds {
        if {[llength [$feed getITerms]] == 0 || ([llength [$feed getITerms]] == 1 && [driver_of $feed] ne "NULL")} {
          free_port $feed
          odb::dbNet_destroy $feed
        }
      }
    }
  }
}

file mkdir $build/reports
set report [open $build/reports/chains.txt w]
set lockups 0
set worst_hop 0
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set data [port_net "scan_in\[$port\]"]
  set previous {}
  set lines {}
  set hop_max 0
  set length 0
  set latches 0
  set count 0
  foreach cell [lindex $order $chain] {
    lassign $cell inst x y branch entry flops
    if {[llength $previous]} {
      lassign $previous last last_x last_y last_branch
      if {$branch ne $last_branch} {
        set data [lockup $last "scan_lockup_${port}_$latches" $data [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]]
        lappend lines "  scan_lockup_${port}_$latches DLLx1 (from $last_branch to $branch)"
        incr latches
      }
    }
    $entry connect $data

    # A flop that passes its bit on uninverted is marked in the list, since the simulation
    # follows each chain's polarity.
    foreach {flop inverting} $flops {
      lassign [centre $flop] x y
      if {[llength $previous]} {
        set hop [expr {(abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])) / double($dbu)}]
        set hop_max [expr {max($hop_max, $hop)}]
        set length [expr {$length + $hop}]
      }
      lappend lines [format "  %s %.2f %.2f%s" [$flop getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$inverting ? "" : " not_inverting"}]]
      set previous [list $flop $x $y $branch]
      incr count
    }
    set data [output_net $flop QN "scan_${port}_[llength $lines]"]
  }
  set out [port_net "scan_out\[$port\]"]
  free_port $out
  if {$lockup_at_end} {
    set pin [[[$block findBTerm "scan_out\[$port\]"] getBBox] xMin]
    lockup [lindex $previous 0] "scan_lockup_${port}_$latches" $data [list $pin [[$block getCoreArea] yMin]] $out
    lappend lines "  scan_lockup_${port}_$latches DLLx1 (chain end)"
    incr latches
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $data
    [$buffer findITerm Y] connect $out
    set box [[lindex $previous 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  lappend sizes $count
  incr lockups $latches
  set worst_hop [expr {max($worst_hop, $hop_max)}]
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] flops %d lockups %d max_hop_um %.2f length_um %.0f" \
    $chain $port $port $count $latches $hop_max $length]
  puts $report [join $lines "\n"]
}
close $report

# The temporary tie of the scan inputs has no load left.
set tie_net [$block findNet scan_tie]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_tie still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

set summary [open $build/reports/chains_summary.rpt w]
puts $summary [format "chains %d flops %d per chain %d to %d lockups %d max_hop_um %.2f" \
  $chains $total [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $lockups $worst_hop]
close $summary

write_db $build/5_stitch.odb

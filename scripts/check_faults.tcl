read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set fault $::env(CHECK_FAULT)
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]

# Each fault writes a bad copy of the database and the lines that its check must then print.
set expect {}

switch $fault {
  slvt {
    # Every logic cell that has an SLVT twin becomes that twin.
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set twin [$db findMaster [regsub {_(R|L)$} [$master getName] _SL]]
      if {$twin ne "NULL" && $twin ne $master && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "$swapped cells swapped to SLVT"
    lappend expect "FAIL slvt_share:"
  }
  hold {
    # Every hold buffer becomes the kit's largest buffer.
    set large [$db findMaster BUFx24_ASAP7_75t_R]
    set swapped 0
    foreach inst [$block getInsts] {
      if {[regexp {^hold[0-9]+$} [$inst getName]] && [$inst swapMaster $large]} {
        incr swapped
      }
    }
    puts "$swapped hold buffers swapped to [$large getName]"
    lappend expect "FAIL hold_buffer_area:"
  }
  skew {
    # The leaf clock buffer with the most loads becomes a hold delay cell.
    set leaf NULL
    set most 0
    foreach inst [$block getInsts] {
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
        if {$loads > $most} {
          set leaf $inst
          set most $loads
        }
      }
    }
    if {$leaf eq "NULL" || ![$leaf swapMaster [$db findMaster HB4xp67_ASAP7_75t_R]]} {
      error "no leaf clock buffer to slow down"
    }
    puts "[$leaf getName] with [expr {$most - 1}] loads swapped to HB4xp67_ASAP7_75t_R"
    lappend expect "FAIL clock_skew:"
  }
  chains {
    # A scan flop moves half the die across, away from both of its neighbours on the chain.
    set moved NULL
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set moved $inst
        break
      }
    }
    lassign [$moved getLocation] x y
    set shift [expr {[$die dx] / 2}]
    set x [expr {$x < [$die xMin] + $shift ? $x + $shift : $x - $shift}]
    $moved setPlacementStatus PLACED
    $moved setLocation $x $y
    puts "[$moved getName] moved by [expr {$shift / double($dbu)}] um"
    lappend expect "FAIL routed_chain_hops:" [$moved getName]
  }
  chains_multiplexer {
    # The scan input of the first scan multiplexer of the top is tied low again, as before the
    # stitching, so its flop leaves the chain.
    set multiplexer NULL
    foreach inst [$block getInsts] {
      if {[string match AO22* [[$inst getMaster] getName]] && [string match *u_scan_mux [$inst getName]]} {
        set multiplexer $inst
        break
      }
    }
    if {$multiplexer eq "NULL"} {
      error "no scan multiplexer to untie"
    }
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] fault_tie]
    set low [odb::dbNet_create $block fault_tie]
    [$tie findITerm L] connect $low
    [$multiplexer findITerm A1] disconnect
    [$multiplexer findITerm A1] connect $low
    puts "[$multiplexer getName] A1 tied low"
    lappend expect "FAIL routed_chains:" "FAIL routed_chain_cover:" "of 9 flops behind a scan multiplexer"
  }
  outline_slice {
    # The die grows a fifth taller, and a spare SRAM joins the cells.
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 5}]]
    odb::dbInst_create $block [$db findMaster fakeram_256x128] spare_value_ram
    lappend expect "FAIL routed_utilization:" "FAIL routed_aspect:"
  }
  outline_top {
    # Slice 1 moves 5 um east, which widens its channel to slice 0, and slice 7 moves 3 um
    # west, which widens the east margin of its row.
    foreach {name shift} {g_slice\\[1\\].u_slice 5.0 g_slice\\[7\\].u_slice -3.0} {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + int($shift * $dbu)}] $y
    }
    lappend expect "FAIL channels:" "and g_slice\\\[1\\\].u_slice" "FAIL margins:" "east of g_slice\\\[7\\\].u_slice"
  }
  pins {
    # The TAP clock moves from the west edge to the middle of the north edge.
    set bpin [lindex [[$block findBTerm tck] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set height [$box dy]
    odb::dbBox_destroy $box
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
    lappend expect "FAIL pin_edges:" "tck on north, wants west"
  }
  band {
    # A signal net gets an M6 segment in the band, and the abstract's M6 obstruction reaches
    # down to the spine edge.
    set m6 [[ord::get_db_tech] findLayer M6]
    set net NULL
    foreach candidate [$block getNets] {
      if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] ne "NULL"} {
        set net $candidate
        break
      }
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $m6 ROUTED
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {[$die yMin] + [$die dy] / 6}]
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 2 * $dbu}] $y
    $encoder end
    set channel [open $::env(CHECK_ABSTRACT)]
    set lef [read $channel]
    close $channel
    set at [string first "\n  OBS" $lef]
    set head [string range $lef 0 $at]
    set tail [string range $lef [expr {$at + 1}] end]
    if {![regsub {(LAYER M6 ;\s+RECT\s+\S+\s+)\S+} $tail {\10} tail]} {
      error "no M6 obstruction in the abstract"
    }
    set channel [open [file rootname $out].lef w]
    puts -nonewline $channel $head$tail
    close $channel
    lappend expect "FAIL band_wires:" [$net getName] "FAIL band_abstract:"
  }
  select {
    # The clock multiplexer's select becomes a decode of two TAP flops again: an AND of the scan
    # select's own net with the memory test request.
    set buffer [$block findInst u_test_mode_buf.u_buf]
    set request NULL
    foreach inst [$block getInsts] {
      if {[string match u_tap.mbist_request* [$inst getName]]} {
        set request $inst
      }
    }
    if {$buffer eq "NULL" || $request eq "NULL"} {
      error "no select buffer or request flop"
    }
    set select [[$buffer findITerm A] getNet]
    set decode [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] fault_decode]
    set decoded [odb::dbNet_create $block fault_decode]
    [$decode findITerm A] connect $select
    [$decode findITerm B] connect [[$request findITerm QN] getNet]
    [$decode findITerm Y] connect $decoded
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $decoded
    puts "u_test_mode_buf.u_buf A fed by [$decode getName] from [$select getName] and [$request getName]"
    lappend expect "FAIL select_source:" "depends on 2 TAP registers"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $out
set channel [open [file rootname $out].expect w]
puts $channel [join $expect "\n"]
close $channel

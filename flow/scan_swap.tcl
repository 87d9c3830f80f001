source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/2_pdn.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# The TAP stays on tck and out of the chains, so that it holds the mode while they shift.
set kept {}
if {[llength [get_clocks -quiet tck]]} {
  foreach register [all_registers -clock tck -cells] {
    dict set kept [get_full_name $register] 1
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

# FLOP SWAP
# A D flop with QN becomes the scan flop of the same drive and threshold voltage. SDFH has
# QN only, so every chain inverts at each cell.
set swapped 0
set asynchronous {}
set other {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $kept [$inst getName]]} {
    lappend other "[$inst getName] $name (TAP, on tck)"
    continue
  }
  # A synchronizer's first stage without a clear (the memory test request's) stays a plain flop
  # off the chains, since a scan flop there would also feed the next cell of its chain, and the
  # first stage must feed its second stage alone. Its input is the TAP's request, which the TAP
  # holds while the chains shift, and the second stage captures it, so it is still observed.
  if {[string match DFFHQN* $name] && [string match *.first_stage* [$inst getName]]} {
    lappend other "[$inst getName] $name (synchronizer first stage)"
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    # The scan flop has two more pins, so it replaces the flop under the same name.
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $flop]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $tie_net
    incr swapped
  } elseif {[string match DFFASRHQN* $name]} {
    lappend asynchronous "[$inst getName] $name"
  } else {
    lappend other "[$inst getName] $name"
  }
}

# SCAN MULTIPLEXERS
# A flop with an asynchronous clear has no scan twin in the kit, so the RTL puts a multiplexer
# before its input, selected by scan_en on pin A2, with the scan input on pin A1 tied low. That
# input joins the scan flops' inputs on the temporary tie, so that the stitching finds every scan
# input in one place.
set multiplexed {}
foreach inst [$block getInsts] {
  if {![string match AO22* [[$inst getMaster] getName]] || [[$inst findITerm A2] getNet] ne $scan_enable} {
    continue
  }
  set input [$inst findITerm A1]
  set tied 0
  if {[$input getNet] ne "NULL"} {
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  set flops {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend flops [[$iterm getInst] getName]
    }
  }
  if {!$tied || [llength $flops] != 1} {
    continue
  }
  $input disconnect
  $input connect $tie_net
  dict set multiplexed [lindex $flops 0] [$inst getName]
}
set unscanned {}
foreach line $asynchronous {
  if {![dict exists $multiplexed [lindex [split $line " "] 0]]} {
    lappend unscanned $line
  }
}

set report [open $build/reports/scan_swap.rpt w]
puts $report "swapped to scan flops          $swapped"
puts $report "behind a scan multiplexer      [dict size $multiplexed]"
puts $report "asynchronous reset, no twin    [llength $unscanned]"
puts $report "other sequential cells         [llength $other]"
puts $report ""
dict for {flop multiplexer} $multiplexed {
  puts $report "$flop behind $multiplexer"
}
foreach line [concat $unscanned $other] {
  puts $report $line
}
close $report

# The swapped flops and the tie are new instances, so their supply pins join the rails here.
global_connect

write_db $build/3_scan.odb

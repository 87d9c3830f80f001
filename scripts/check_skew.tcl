source [file dirname [info script]]/check_common.tcl
source [file dirname [info script]]/../tools/pnr_hooks.tcl
set platform $::env(PLATFORM_DIR)

# LIBERTY
# The SRAMs have a typical view only, which both corners read.
foreach {corner process} {slow SS fast FF} {
  set liberty($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
  }
  foreach ram {fakeram_256x64 fakeram_256x128} {
    lappend liberty($corner) $platform/lib/NLDM/$ram.lib
  }
}
foreach file [lsort -unique [concat $liberty(slow) $liberty(fast)]] {
  read_liberty $file
}
read_level

# MODES AND CORNERS
# Every mode of the level's constraints, each at both corners.
set constraints [file join [file dirname [info script]] .. constraints]
set scenes {}
foreach sdc [lsort [glob $constraints/${level}_*.sdc]] {
  set mode [string range [file rootname [file tail $sdc]] [string length ${level}_] end]
  if {$mode eq "common"} {
    continue
  }
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
  # Skew is the spread of the tree's own arrivals, so the derates for variation stay out of it.
  unset_timing_derate
}

# PARASITICS OF THE ROUTED LAYOUT
extract_for_skew $platform/rcx_patterns.rules

# ARRIVALS
# Every register and SRAM clock pin is a sink of the tree. Each sink's arrival is the late one
# of the clock's rising edge, whichever edge reaches the pin.
set sinks [all_registers -clock_pins]
set worst_skew -1.0
set worst_text ""
set unclocked 0
foreach scene $scenes {
  set arrivals {}
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r (?:---:---|[-0-9.]+:([-0-9.]+)) f (?:---:---|[-0-9.]+:([-0-9.]+))} $text -> clock rise fall]} {
      dict lappend arrivals $clock [list [expr {$rise ne "" ? $rise : $fall}] [get_full_name $pin]]
    } else {
      incr unclocked
    }
  }
  dict for {clock items} $arrivals {
    set sorted [lsort -real -index 0 $items]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set skew [expr {$late - $early}]
    set text [format "%s %s: %d sinks, %.1f ps at %s to %.1f ps at %s, skew %.1f ps" \
      $scene $clock [llength $items] $early $early_pin $late $late_pin $skew]
    puts "  $text"
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_text $text
    }
  }
}
target clock_skew [expr {$worst_text ne "" && $unclocked == 0 && $worst_skew <= 60.0}] \
  [format "worst in %s, %d sink arrivals missing, limit 60 ps" $worst_text $unclocked]
finish

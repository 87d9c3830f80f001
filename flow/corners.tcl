source [file dirname [info script]]/lef.tcl
set_thread_count $::env(FLOW_THREADS)

# LIBERTY, SLOW AND FAST CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAMs have a typical view only,
# which both corners read and the constraints derate. A flop library comes first because the
# first file read sets the time unit.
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
  if {[info exists ::env(SLICE_LIB)]} {
    lappend liberty($corner) [string map [list _slow.lib _$corner.lib] $::env(SLICE_LIB)]
  }
}
foreach file [concat $liberty(slow) $liberty(fast)] {
  if {![info exists read($file)]} {
    read_liberty $file
    set read($file) 1
  }
}

# MODES
# Every mode of the constraints is timed at both corners, each pair a scene named after its
# mode and corner, so that repair sees the memory test and shift paths too. A mode's
# constraints sit beside the functional ones under the mode's name.
set modes [split $::env(FLOW_MODES) ,]
set scenes {}
foreach mode $modes {
  lappend scenes ${mode}_slow ${mode}_fast
}
proc read_modes {} {
  global modes liberty
  foreach mode $modes {
    set_mode $mode
    foreach corner {slow fast} {
      if {![info exists ::scene_defined(${mode}_$corner)]} {
        define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
        set ::scene_defined(${mode}_$corner) 1
      }
    }
  }
  foreach mode $modes {
    read_sdc -mode $mode [string map [list _func.sdc _$mode.sdc] $::env(FLOW_SDC)]
  }
  set_mode [lindex $modes 0]
}

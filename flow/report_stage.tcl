# Worst slack, total negative slack and failing endpoints of one scene, in ps.
proc scene_slack {scene delay} {
  with_output_to_variable text {report_checks -scenes $scene -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 2}
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {[lindex $line end] eq "(VIOLATED)"} {
      set slack [lindex $line end-1]
      set total [expr {$total + $slack}]
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    with_output_to_variable paths {report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end -digits 2}
    foreach line [split $paths "\n"] {
      if {[lindex $line end] eq "(MET)"} {
        set slack [lindex $line end-1]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return [list $worst $total $count]
}

# Standard cells by kind, from the database: all cells but taps, fill and macros, the SLVT
# ones among them, and the area and count of those of a given set of instance names.
proc cell_census {{named {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set named_area 0.0
  set named_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[dict exists $named [$inst getName]]} {
      set named_area [expr {$named_area + $cell_area}]
      incr named_count
    }
  }
  return [list $cells $slvt $area $named_area $named_count]
}

# Slack of every scene and the cell mix, appended to a stage's report.
proc stage_report {path title {hold_cells {}}} {
  set file [open $path a]
  puts $file "== $title"
  foreach scene $::scenes {
    foreach delay {max min} {
      lassign [scene_slack $scene $delay] worst total count
      puts $file [format "%-11s %-5s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" $scene \
        [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
  lassign [cell_census $hold_cells] cells slvt area hold_area hold_count
  puts $file [format "cells %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
  if {[dict size $hold_cells]} {
    puts $file [format "hold buffers %d, %.1f um2 (%.2f%% of cell area)" $hold_count $hold_area \
      [expr {100.0 * $hold_area / $area}]]
  }
  close $file
}

# Clock arrival at every register clock pin of one scene, midway between early and late, as
# {pin arrival late} lists; clock gates and SRAMs are not registers here.
proc clock_arrivals {scene {pins {}}} {
  if {![llength $pins]} {
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match ICG* $master] && ![string match fakeram* $master]} {
        lappend pins $pin
      }
    }
  }
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $late]
    }
  }
  return $arrivals
}

# Insertion and skew of the registers at each corner of the first mode, how far the port
# registers stand from their mean, and where the SRAM clock pins stand.
proc clock_report {path title} {
  set rams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend rams [$inst getName]
    }
  }
  set port_registers {}
  foreach port [all_inputs -no_clocks] {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  set file [open $path a]
  puts $file "== clock, $title"
  foreach scene [lrange $::scenes 0 1] {
    set arrivals [clock_arrivals $scene]
    set mids [lmap item $arrivals {lindex $item 1}]
    set lates [lmap item $arrivals {lindex $item 2}]
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    puts $file [format "%-11s registers %d, insertion %.1f to %.1f ps (mean %.1f, latest late %.1f), skew %.1f ps" \
      $scene [llength $mids] $low $high $mean [tcl::mathfunc::max {*}$lates] [expr {$high - $low}]]
    set count 0
    set farthest 0.0
    foreach item $arrivals {
      lassign $item pin mid
      if {[dict exists $port_registers [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
        incr count
        set farthest [expr {max($farthest, abs($mid - $mean))}]
      }
    }
    puts $file [format "      port registers %d, farthest %.1f ps from the mean" $count $farthest]
    set ram_pins [lmap ram $rams {get_pins "$ram/clk"}]
    foreach item [clock_arrivals $scene $ram_pins] {
      lassign $item pin mid
      puts $file [format "      %-45s %.1f ps (%+.1f from the mean)" $pin $mid [expr {$mid - $mean}]]
    }
  }
  with_output_to_variable skew {report_clock_skew -scenes [lindex $::scenes 0]}
  puts $file $skew
  close $file
}

# Hold buffers of the earlier stages, as a dictionary of names, with the new ones added.
proc hold_buffers {path {added {}}} {
  set names {}
  if {[file exists $path]} {
    set file [open $path]
    foreach name [split [read -nonewline $file] "\n"] {
      dict set names $name 1
    }
    close $file
  }
  set names [dict merge $names $added]
  set file [open $path w]
  puts $file [join [dict keys $names] "\n"]
  close $file
  return $names
}

# Names of all instances, to find those that a repair adds.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc added_since {names} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      dict set added [$inst getName] 1
    }
  }
  return $added
}

set started [clock milliseconds]
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(FLAT_THREADS)

set failures {}
set listed {}
set summary_lines {}

# Every miss is kept, so that one run reports all of them, and the summary is written even when
# the run stops early on an input that can't be read.
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc progress {text} {
  puts [format "%6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

proc note {text} {
  lappend ::summary_lines $text
}

proc finish {} {
  set memory 0
  set file [open /proc/self/status]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^VmHWM:\s+([0-9]+) kB} $line -> memory]} {
      break
    }
  }
  close $file
  set summary [open $::out/${::corner}_${::mode}_summary.rpt w]
  puts $summary "Flat timing of kva_top, mode $::mode, $::corner corner"
  foreach line $::summary_lines {
    puts $summary $line
  }
  puts $summary [format "run: %.0f s, peak memory %.1f GB, %s threads" \
    [expr {([clock milliseconds] - $::started) / 1000.0}] [expr {$memory / 1048576.0}] $::env(FLAT_THREADS)]
  foreach item $::listed {
    puts $summary "LISTED $item"
  }
  foreach item $::failures {
    puts $summary "FAIL $item"
  }
  if {![llength $::failures]} {
    puts $summary "PASS"
  }
  close $summary
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# A read that stops with an error ends the run. Its messages go to the log and are returned.
proc load {what command} {
  if {[catch {with_output_to_variable text $command} message]} {
    fail "$what could not be read: $message"
    finish
  }
  puts -nonewline $text
  return $text
}

proc warnings {text} {
  lmap line [split $text "\n"] {
    if {![string match {\[WARNING*} $line]} continue
    set line
  }
}

# INPUTS
# A run on the placed top, which has no wires yet, gives "none" for the top's parasitics.
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set pending $::env(FLAT_PENDING)
set required [list $top_netlist $slice_netlist $slice_spef $pending]
if {$top_spef ne "none"} {
  lappend required $top_spef
}

set mode $::env(FLAT_MODE)
set constraints $::env(FLAT_SDC_DIR)/kva_top_$mode.sdc
lappend required $constraints

note "top netlist: $top_netlist"
note "top parasitics: $top_spef"
note "slice netlist: $slice_netlist"
note "slice parasitics: $slice_spef"
note "constraints: $constraints"
foreach file $required {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

# LIBERTY
# The SRAMs have a typical view only, which both corners read. A flop library comes first
# because the first file read sets the time unit.
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  lappend libraries $platform/lib/NLDM/$ram.lib
}
foreach file $libraries {
  load "Liberty $file" [list read_liberty $file]
}

# NETLISTS
# The slice is linked from its own netlist into each copy, with the hierarchy kept so that each
# copy can take the slice's parasitics under its instance name.
load "slice netlist" [list read_verilog $slice_netlist]
load "top netlist" [list read_verilog $top_netlist]
set ::linked 0
load "the link of kva_top" {set ::linked [link_design -hier -no_black_boxes kva_top]}
if {!$::linked} {
  fail "kva_top does not link: a cell of the netlists has no Liberty view"
  finish
}
set slices [get_cells -filter "ref_name == kva_slice"]
set slice_names [lmap slice $slices {get_full_name $slice}]
progress "netlists linked"
note "slice instances: [llength $slices] ([join $slice_names {, }])"
if {![llength $slices]} {
  fail "the top netlist instantiates no kva_slice"
  finish
}

# PARASITICS
set spef_warnings {}
if {$top_spef ne "none"} {
  lappend spef_warnings {*}[warnings [load "top parasitics" [list read_spef $top_spef]]]
}
foreach name $slice_names {
  lappend spef_warnings {*}[warnings [load "slice parasitics for $name" [list read_spef -path $name $slice_spef]]]
}
progress "parasitics read"

# The first timing of the whole design tells of nets whose parasitics don't reach their loads.
with_output_to_variable text {report_checks -unconstrained -group_path_count 1 -format end}
lappend spef_warnings {*}[warnings $text]
note "parasitics warnings: [llength $spef_warnings]"
foreach line $spef_warnings {
  note "  $line"
}

# Drivers without parasitics, or with parasitics on only part of their net. Outputs whose net
# has no load (full adders' unused carries) are left out. Without the top's parasitics every net
# of the top, and every net that crosses into a slice, lacks them, so such a run judges only the
# drivers without parasitics that lie inside a slice.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts {}
set judged {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated} $line -> count partly]} {
    set section [expr {$partly eq "" ? "whole" : "part"}]
    lappend counts $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$top_spef eq "none"} {
    if {$section eq "part" || [lsearch -exact $slice_names [lindex [split [regsub -all {\\} $name {}] /] 0]] < 0} {
      continue
    }
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    with_output_to_variable text {report_net $net}
    if {[regexp {Number of loads: 0\n} $text]} {
      continue
    }
  }
  lappend judged [regsub -all {\\} $name {}]
}
lassign $counts whole part
note [format "drivers without parasitics: %s, with part of them: %s; judged%s, with loads: %d (limit %d)" \
  $whole $part [expr {$top_spef eq "none" ? " inside the slices" : ""}] [llength $judged] \
  $::env(FLAT_UNANNOTATED_LIMIT)]
progress "annotation counted"
set file [open $out/${corner}_${mode}_parasitics.rpt w]
puts $file "Drivers judged without parasitics, mode $mode, $corner corner"
puts $file [join $judged "\n"]
close $file
if {[llength $judged] > $::env(FLAT_UNANNOTATED_LIMIT)} {
  fail [format "%d drivers without parasitics, above the limit of %d: %s" [llength $judged] \
    $::env(FLAT_UNANNOTATED_LIMIT) [join [lrange $judged 0 9] {, }]]
}

# CONSTRAINTS
# The mode's constraints for the top, with clocks propagated through both levels' trees. The
# slice's own constraints are not read, since every path is timed flat, so the SRAMs' derate
# for their typical-only view is set here as the slice's constraints set it.
set ::clock_tree_built 1
set messages [warnings [load "constraints" [list read_sdc $constraints]]]
if {[llength $messages]} {
  fail "constraints: [join $messages {; }]"
}
set rams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $rams
set_timing_derate -late -cell_delay 1.10 $rams
set_propagated_clock [all_clocks]
progress "constraints read"

# REGISTER CLOCK PINS
# Flops and SRAMs are the sinks of the tree. Lockup latches are listed apart, and clock gates
# are no sinks: the registers behind a gate carry its delay.
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latch_pins [get_full_name $pin] 1
}
set memories {}
foreach cell [get_lib_cells */*] {
  dict set memories [get_name $cell] [get_property $cell is_memory]
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $latch_pins $name]} {
    set kind latch
  } elseif {[dict get $memories [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind sram
  } else {
    set kind flop
  }
  set level top
  foreach slice $slice_names {
    if {[string first "$slice/" $name] == 0} {
      set level $slice
      break
    }
  }
  lappend sinks [list $pin $name $kind $level]
}

# SLACK
set report [open $out/${corner}_$mode.rpt w]
puts $report "Flat timing of kva_top, mode $mode, $corner corner (ps)"
set row {}
set negative {}
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  with_output_to_variable text {report_checks -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -format end -digits 2}
  set failing [regexp -all -line {\(VIOLATED\)$} $text]
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  puts $report [format "%s worst slack %.2f, total negative slack %.2f, failing endpoints %d" \
    $check $worst $total $failing]
  lappend row [format "%s WNS %.1f ps, TNS %.1f ps, failing %d" $check $worst $total $failing]
  if {$worst < 0} {
    lappend negative [format "%s %s %s %.1f ps" $corner $mode $check $worst]
  }
  progress "$check slack"

  # The worst endpoints of every path group, sorted together, and the full path to each.
  with_output_to_variable text {report_checks -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 2}
  set endpoints {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \((\S+)\)\s+\S+\s+\S+\s+(\S+) \((?:MET|VIOLATED)\)$} $line -> endpoint type slack]} {
      lappend endpoints [list $endpoint $type $slack]
    }
  }
  set endpoints [lrange [lsort -real -index 2 $endpoints] 0 9]
  puts $report "\n== 10 worst $check paths"
  foreach item $endpoints {
    lassign $item endpoint type slack
    set object [expr {$type in {input output} ? [get_ports -quiet $endpoint] : [get_pins -quiet $endpoint]}]
    if {![llength $object]} {
      fail "endpoint $endpoint not found again"
      continue
    }
    with_output_to_variable path {report_checks -path_delay $delay -to $object \
      -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    puts $report $path
  }
  progress "$check paths"
}
set summary_lines [linsert $summary_lines 0 "slack $corner $mode: [join $row {; }]"]

# CLOCK ARRIVAL
# Early and late at every register clock pin, with the midway value that the skew is measured on.
puts $report "\n== clock arrival at register clock pins"
puts $report [format "%-8s %-20s %-6s %9s %9s %9s  %s" clock level kind early late midway pin]
set unclocked 0
foreach sink $sinks {
  lassign $sink pin name kind level
  with_output_to_variable text {report_arrival -digits 2 $pin}
  set found 0
  foreach {-> clock rise_early rise_late fall_early fall_late} \
    [regexp -all -inline -line {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    set early $rise_early
    set late $rise_late
    if {$early eq "---"} {
      set early $fall_early
      set late $fall_late
    }
    if {$early eq "---"} {
      continue
    }
    set found 1
    set midway [expr {($early + $late) / 2.0}]
    puts $report [format "%-8s %-20s %-6s %9.2f %9.2f %9.2f  %s" $clock $level $kind $early $late $midway $name]
    lappend arrivals($clock) [list $midway $kind $level $name]
  }
  if {!$found} {
    incr unclocked
  }
}
puts $report "register clock pins that no clock reaches: $unclocked"
close $report
progress "arrivals"

# SKEW ACROSS LEVELS
# In the functional mode, on the clock with the most sinks: the latest minus the earliest
# midway arrival over the flops and SRAM clock pins of the top and of every slice.
set core ""
if {$mode eq "func"} {
  foreach clock [array names arrivals] {
    if {$core eq "" || [llength $arrivals($clock)] > [llength $arrivals($core)]} {
      set core $clock
    }
  }
  if {$core eq ""} {
    fail "no clock reaches a register in the functional mode"
  }
}
if {$core ne ""} {
  set tree {}
  set lockups {}
  foreach item $arrivals($core) {
    lassign $item midway kind level name
    if {$kind eq "latch"} {
      lappend lockups $item
      continue
    }
    lappend tree $item
    lappend by_level($level) $midway
  }
  set tree [lsort -real -index 0 $tree]
  lassign [lindex $tree 0] earliest - - earliest_pin
  lassign [lindex $tree end] latest - - latest_pin
  set skew [expr {$latest - $earliest}]
  note ""
  note [format "skew across levels %s %s: %.1f ps (limit %s) over %d flops and SRAM clock pins" \
    $corner $core $skew $::env(FLAT_SKEW_LIMIT) [llength $tree]]
  note [format "  earliest %.1f ps at %s" $earliest $earliest_pin]
  note [format "  latest   %.1f ps at %s" $latest $latest_pin]
  note [format "  %-20s %6s %9s %9s %9s %7s" level sinks earliest latest mean spread]
  foreach level [concat top $slice_names] {
    if {![info exists by_level($level)]} {
      continue
    }
    set values $by_level($level)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    note [format "  %-20s %6d %9.1f %9.1f %9.1f %7.1f" $level [llength $values] $low $high \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
  }
  if {[llength $lockups]} {
    set values [lmap item $lockups {lindex $item 0}]
    note [format "  lockup latches, not counted: %d, %.1f to %.1f ps" [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# OPEN ITEMS
# Negative slack and skew over the limit fail unless the open items list them under their key.
set keys {}
set file [open $pending]
foreach line [split [read $file] "\n"] {
  dict set keys [lindex [split [string trim $line]] 0] 1
}
close $file
if {[llength $negative]} {
  set text "negative slack: [join $negative {; }]"
  if {[dict exists $keys kva_top_flat_slack]} {
    lappend listed "$text (kva_top_flat_slack)"
  } else {
    fail "$text; not listed in the open items"
  }
}
if {$core ne "" && $skew > $::env(FLAT_SKEW_LIMIT)} {
  set text [format "skew across levels at the %s corner %.1f ps, over the limit of %s ps" $corner $skew \
    $::env(FLAT_SKEW_LIMIT)]
  if {[dict exists $keys kva_top_flat_skew]} {
    lappend listed "$text (kva_top_flat_skew)"
  } else {
    fail "$text; not listed in the open items"
  }
}
finish

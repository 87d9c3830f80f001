source [file dirname [info script]]/check_common.tcl
read_level

# SOURCES OF A PIN
# Walks back from an input pin through the logic that feeds it and returns every flip-flop,
# latch and port at which the walk stops.
proc sources_of {iterm} {
  set sources {}
  set seen {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach port [$net getBTerms] {
      lappend sources "port [$port getName]"
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend sources [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return [lsort -unique $sources]
}

# A signal that reaches the core from the TAP must depend on one flip-flop of the TAP alone,
# since a decode of several that change at one tck edge can pulse.
proc check_source {item sink pin pattern} {
  set inst [$::block findInst $sink]
  if {$inst eq "NULL"} {
    target $item 0 "no instance $sink"
    return
  }
  set sources [sources_of [$inst findITerm $pin]]
  set tap [lsearch -all -inline -glob $sources {u_tap.*}]
  set others [lsearch -all -inline -not -glob $sources {u_tap.*}]
  target $item [expr {[llength $tap] == 1 && [string match $pattern [lindex $tap 0]]}] \
    "$sink/$pin depends on [llength $tap] TAP registers ([join $tap {, }]) and [llength $others] others ([join $others {, }])"
}

check_source select_source u_test_mode_buf.u_buf A {u_tap.scan_mode*}
check_source request_source {u_mbist_seq.u_request_sync.first_stage$_DFF_P_} D {u_tap.mbist_request*}
finish

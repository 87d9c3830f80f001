set out $::env(NETLIST_DIR)
set level $::env(NETLIST_LEVEL)
read_db $::env(NETLIST_DB)
file mkdir $out

# NETLIST
# Taps carry no signal, so they stay out of the netlist.
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R] $out/$level.v

# THRESHOLD VOLTAGE TWINS
# The kit's cell models cover the regular threshold only. Each low and super-low threshold cell
# becomes a module that instantiates its regular twin, which has the same pins and function.
set file [open $out/${level}_vt_cells.v w]
set db [ord::get_db]
foreach vt {L SL} {
  foreach master [[$db findLib asap7sc7p5t_28_${vt}_1x_220121a] getMasters] {
    set name [$master getName]
    set twin [regsub "_ASAP7_75t_${vt}\$" $name _ASAP7_75t_R]
    if {[$db findMaster $twin] eq "NULL"} {
      continue
    }
    set pins {}
    set declarations {}
    set connections {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      lappend pins $pin
      lappend declarations "  [string tolower [$mterm getIoType]] $pin;"
      lappend connections ".$pin\($pin\)"
    }
    if {[llength $pins] == 0} {
      continue
    }
    puts $file "module $name ([join $pins {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  $twin twin ([join $connections {, }]);"
    puts $file "endmodule\n"
  }
}
close $file

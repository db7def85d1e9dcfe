# CLOCK WIRES
# The tree is routed mostly on M5, which has about 19 ohm/um, against the
# platform's 51 for clock wires.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked far
# from the registers, so their clock pins leave their nets while the tree is
# built. The repair hook joins them to the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] == 0} {
      continue
    }
    set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_clock]} {
      lappend ::macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins wait for the tree"

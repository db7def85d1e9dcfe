# CLOCK WIRES
# The tree is routed mostly on M5, which has about 19 ohm/um, against the
# platform's 51 for clock wires.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK MUXES AT THEIR PORTS
# Global placement puts each root mux near the middle of its registers, and
# the tree builder then buffers the port's wire to it as a tree of its own,
# which cost the core clock about 90 ps. Each mux goes to the core edge
# beside its port, so that its output is the single root of the tree.
set mux_count 0
foreach port {core_clk tapa_clk tapb_clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "clock tree: no port $port"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  set muxes {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $muxes $inst] < 0} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    utl::error FLW 922 "clock tree: port $port drives [llength $muxes] cells, one clock mux expected"
  }
  set mux [lindex $muxes 0]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  incr mux_count
  puts [format "clock tree: %s drives %s, moved to (%.2f, %.2f) um" $port [$mux getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# PORT BUFFERS
# Each clock port drives its mux through a buffer beside it, because a port
# must meet a buffer before any logic. The repair would take an unneeded
# buffer out again, so it is kept.
foreach port {core_clk tapa_clk tapb_clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  set mux [[lindex [$net getITerms] 0] getInst]
  lassign [$mux getLocation] x y
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port_net
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 924 "clock tree: port $port drives [llength $loads] pins after its buffer"
  }
  [[lindex $loads 0] getInst] setDoNotTouch 1
}
detailed_placement

# MACRO CLOCK PINS AHEAD OF THE REGISTERS
# The SRAM and register-file clock pins are asked for 45 ps ahead of their
# registers. The tree builds this as skew and then takes the latency off the
# pins. Once routed they land 28 to 40 ps ahead of the register mean at SS,
# which gives the macro inputs their hold time without delay cells and
# launches read data early.
set macro_early -45
set macro_clock_pins {}
foreach cell [get_cells -hierarchical *] {
  if {![string match fake* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}
if {[llength $macro_clock_pins] == 0} {
  utl::error FLW 923 "clock tree: no macro clock pins found"
}
set_clock_latency $macro_early $macro_clock_pins
puts "clock tree: [llength $macro_clock_pins] macro clock pins asked for $macro_early ps"

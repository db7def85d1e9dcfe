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

# CLOCK GATES AS LEAVES
# Where the level asks for it, every clock gate drives its sinks without a
# buffer below it, and takes the smallest size whose rising edge at SS stays
# within 37.5 ps at its load, the slew that the tree builder aims at on its
# own leaves. The limits come from the kit's tables at a 20 ps input edge,
# and the load is the sinks' pins with 1.5 times the net's bounding box of
# wire. A gate that no size serves, such as one on a macro's 25 fF clock
# pin, takes the largest. LVT gates, about a fifth slower, took the core
# clock's skew from 44.5 to 57.3 ps.
if {$::env(FLOW_GATE_LEAVES)} {
  set gate_sizes {
    ICGx1_ASAP7_75t_SL  3.3
    ICGx2_ASAP7_75t_SL  6.6
    ICGx3_ASAP7_75t_SL  9.6
    ICGx4_ASAP7_75t_SL 12.6
    ICGx5_ASAP7_75t_SL 15.0
  }
  set wire_capacitance 0.17   ;# fF/um, the platform's signal wire estimate
  set db [ord::get_db]
  set clock_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set load 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal]} {
        set pattern "*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        set load [expr {$load + [tcl::mathfunc::max {*}[lmap pin [get_lib_pins $pattern] {get_property $pin capacitance}]]}]
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {$load + 1.5 * $wire_capacitance * double($span) / $dbu}]
    foreach {size limit} $gate_sizes {
      if {$load <= $limit} {
        break
      }
    }
    dict incr gate_size_count $size
    $inst swapMaster [$db findMaster $size]
    lappend clock_gates [$inst getName]
  }
  puts "clock tree: [llength $clock_gates] clock gates sized as leaves ([join [lmap {size count} $gate_size_count {format "%s %d" $size $count}] {, }])"
  source [file join [file dirname [info script]] .. tools cts_leaf_gates.tcl]
}

# MACRO CLOCK GATES AT THEIR PINS
# Each macro clock pin has a gate of its own, which goes to the row beside
# the pin, just outside the macro's halo, so that the gated wire is short.
set gate_count 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    continue
  }
  set macro_pins {}
  foreach iterm [[$gclk getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }
  if {[llength $macro_pins] != 1} {
    utl::error FLW 925 "clock tree: gate [$inst getName] drives [llength $macro_pins] macro pins"
  }
  set pin [lindex $macro_pins 0]
  set macro_box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  set gap [expr {round($::env(FLOW_MACRO_HALO) * $dbu)}]
  set width [[$inst getMaster] getWidth]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  $inst setLocation $x $pin_y
  $inst setPlacementStatus PLACED
  incr gate_count
}
puts "clock tree: $gate_count macro clock gates moved beside their pins"
detailed_placement

# MACRO CLOCK PINS AHEAD OF THE REGISTERS
# Each group of macro clock pins is asked for its own latency ahead of the
# registers, which the tree builds as skew and then takes off the pins. The
# interval macros' read data has the least setup slack, so they are asked
# the most. The leads are derived in the specification's clocking section.
# The first pattern that matches a macro's name gives its latency.
set macro_leads {
  {engine_[ab]\.g_bank}  -26
  {.}                    -20
}
# The speed grade asks less of the flow table, whose inputs lose setup to
# the lead at 667 ps.
if {$::env(FLOW_TABLE_LEAD) ne ""} {
  set macro_leads [linsert $macro_leads 0 {u_lookup\.u_table\.} -$::env(FLOW_TABLE_LEAD)]
}
set macro_clock_pins {}
foreach cell [get_cells -hierarchical *] {
  if {![string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  foreach {pattern lead} $macro_leads {
    if {[regexp $pattern $name]} {
      break
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set_clock_latency $lead $pin
      lappend macro_clock_pins $pin
      dict incr lead_count $lead
    }
  }
}
if {[llength $macro_clock_pins] == 0} {
  utl::error FLW 923 "clock tree: no macro clock pins found"
}
dict for {lead count} $lead_count {
  puts "clock tree: $count macro clock pins asked for $lead ps"
}

#!/usr/bin/env tclsh

set root [file normalize [file join [file dirname [info script]] ..]]
set netlist [file join $root build flow final.v]
set chains [file join $root build flow scan_chains.txt]
set work [file join $root build scan]
set models [glob -nocomplain [file join $root macros *.sv]]
set seed 1
set selftest 0
set threads 4
set top whitethroat
set bypass {}

set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    --selftest {
      set selftest 1
      continue
    }
    --netlist - --chains - --work - --models - --seed - --threads - --top - --bypass {}
    default {
      puts stderr "scan_shift: unknown option $option"
      puts stderr "options: --netlist FILE --chains FILE --work DIR --models FILES --seed N --threads N --top NAME --selftest --bypass PATTERNS"
      exit 2
    }
  }
  if {[llength $arguments] == 0} {
    puts stderr "scan_shift: $option needs a value"
    exit 2
  }
  set arguments [lassign $arguments value]
  switch -- $option {
    --netlist { set netlist [file normalize $value] }
    --chains { set chains [file normalize $value] }
    --work { set work [file normalize $value] }
    --models { set models [lmap model $value {file normalize $model}] }
    --seed { set seed $value }
    --threads { set threads $value }
    --top { set top $value }
    --bypass { set bypass $value }
  }
}

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

proc slurp {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc spill {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

foreach path [list $netlist $chains {*}$models] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {[llength $models] == 0} {
  fail "no macro models"
}
file mkdir $work

# CELL MODELS
# The kit models the regular threshold voltage only. The low and super-low
# cells behave alike, so their models are copies under the other names.
# Sequential cells come from our own file, because Verilator lets a flop of
# the kit's models see its neighbour's new output on the same edge.
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set text ""
foreach group {AO INVBUF OA SIMPLE} {
  set found [glob -nocomplain [file join $platform asap7sc7p5t_${group}_RVT_*.v]]
  if {[llength $found] != 1} {
    fail "expected one $group cell model file in $platform, found [llength $found]"
  }
  append text [slurp [lindex $found 0]] \n
}
append text [slurp [file join $platform empty.v]] \n
append text [slurp [file join [file dirname [info script]] scan_shift_cells.v]] \n
set copies $text
foreach flavor {L SL} {
  append text [regsub -all {_ASAP7_75t_R\M} $copies "_ASAP7_75t_$flavor"]
}
set cells [file join $work cells.v]
spill $cells $text

proc modules_of {text} {
  set names {}
  foreach {match name} [regexp -all -inline {(?n)^\s*module\s+(\w+)} $text] {
    lappend names $name
  }
  return $names
}

proc cell_types {text} {
  set names {}
  foreach {match name} [regexp -all -inline {(?n)^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text] {
    lappend names $name
  }
  lsort -unique $names
}

# CLOCK GATES AND THE FLOPS BEHIND THEM
# A flop is behind a gate where its clock net leads back to a gate's GCLK
# through buffers and inverters alone (cells with the pins A and Y).
proc gate_report {text} {
  set drivers [dict create]
  set clock_nets {}
  set gates {}
  foreach {match cell name pins} [regexp -all -inline {(?w)^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
    set connections [dict create]
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
      dict set connections $pin $net
    }
    set pin_names [lsort [dict keys $connections]]
    if {[string match ICG* $cell] && [dict exists $connections GCLK]} {
      lappend gates $name
      dict set drivers [dict get $connections GCLK] [list gate $name]
    } elseif {$pin_names eq {A Y}} {
      dict set drivers [dict get $connections Y] [list buffer [dict get $connections A]]
    } elseif {[string match SDF* $cell] && [dict exists $connections CLK] && ![string match {spare_*} [string trimleft $name \\]]} {
      lappend clock_nets [dict get $connections CLK]
    }
  }
  set behind 0
  set used [dict create]
  foreach net $clock_nets {
    for {set depth 0} {$depth < 64 && [dict exists $drivers $net]} {incr depth} {
      lassign [dict get $drivers $net] kind source
      if {$kind eq "gate"} {
        incr behind
        dict set used $source 1
        break
      }
      set net $source
    }
  }
  return [list [llength $gates] $behind [dict size $used] [llength $clock_nets]]
}

# RUN
proc simulate {label netlist_file} {
  global work cells models chains seed threads

  set netlist_text [slurp $netlist_file]
  set known [modules_of [slurp $cells]]
  set missing {}
  foreach cell [cell_types $netlist_text] {
    if {[lsearch -exact $known $cell] < 0} {
      lappend missing $cell
    }
  }
  if {[llength $missing] > 0} {
    fail "$label: no model for [join $missing {, }]"
  }

  # Every scan flop of the netlist must sit on a chain, and every flop of
  # the description must be in the netlist.
  set listed {}
  foreach {match name} [regexp -all -inline {(?n)^flop (\S+) [01]$} [slurp $chains]] {
    lappend listed $name
  }
  # Spare flops (spare_*) are on no chain, with their clock and scan pins
  # tied, so they are counted apart and none may be listed.
  set found {}
  set spares {}
  foreach {match name} [regexp -all -inline {(?n)^\s*SDF[HL]x\d_ASAP7_75t_\w+\s+\\?(\S+)} $netlist_text] {
    if {[string match spare_* $name]} {
      lappend spares $name
    } else {
      lappend found $name
    }
  }
  set off_chain {}
  foreach name [lsort $found] {
    set listed_names($name) 1
  }
  foreach name $spares {
    set spare_names($name) 1
  }
  foreach name $listed {
    if {[info exists spare_names($name)]} {
      lappend off_chain "$name (a spare flop on a chain)"
    } elseif {![info exists listed_names($name)]} {
      lappend off_chain "$name (not in the netlist)"
    }
    unset -nocomplain listed_names($name)
  }
  foreach name [array names listed_names] {
    lappend off_chain "$name (on no chain)"
  }
  if {[llength $off_chain] > 0} {
    fail "$label: [llength $off_chain] scan flops differ between netlist and chains, such as [join [lrange $off_chain 0 4] {, }]"
  }
  puts "scan_shift: $label has [llength $found] scan flops, all on the chains"
  if {[llength $spares] > 0} {
    puts "scan_shift: $label has [llength $spares] spare scan flops, on no chain"
  }
  lassign [gate_report $netlist_text] gate_count behind used_gates flop_count
  puts "scan_shift: $label has $gate_count clock gates, $behind of $flop_count scan flops behind $used_gates of them"

  set build [file join $work $label]
  file delete -force $build
  file mkdir $build
  set tb [file join [file dirname [info script]] scan_shift.sv]
  set command [list verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -O1 --top-module scan_shift_tb -DTLC_TOP=$::top \
    --Mdir [file join $build obj] $tb $netlist_file $cells {*}$models]
  puts "scan_shift: building $label"
  if {[catch {exec {*}$command >& [file join $build build.log]}]} {
    fail "$label: the simulator could not build the netlist, see [file join $build build.log]"
  }

  set log [file join $build run.log]
  set status [catch {
    exec [file join $build obj Vscan_shift_tb] +chains=$chains +seed=$seed +verilator+rand+reset+2 \
      +verilator+seed+$seed >& $log
  }]
  set output [slurp $log]

  # The gate models count themselves, so the tally shows that each one ran.
  if {![regexp {(?n)^SCAN gates: (\d+) clock gates} $output match simulated_gates]} {
    set simulated_gates none
  }
  if {$status == 0 && $simulated_gates ne $gate_count} {
    fail "$label: the simulation counted $simulated_gates clock gates, the netlist has $gate_count"
  }
  return [list $status $output $log]
}

if {!$selftest} {
  lassign [simulate netlist $netlist] status output log
  puts -nonewline $output
  if {$status != 0 || ![regexp {(?n)^SCAN PASS} $output]} {
    fail "see $log"
  }
  exit 0
}

# SELFTEST
# One copy of the netlist gets the SI pins of two flops on one chain swapped,
# and another the SE pin of a clock gate tied low. The shift must fail on
# each.
set names {}
foreach {match name} [regexp -all -inline {(?n)^flop (\S+) [01]$} [slurp $chains]] {
  lappend names $name
  if {[llength $names] == 12} {
    break
  }
}
if {[llength $names] < 12} {
  fail "selftest: the chain description has too few flops"
}
set netlist_text [slurp $netlist]
set swapped {}
foreach name [list [lindex $names 3] [lindex $names 10]] {
  set at [string first " \\$name " $netlist_text]
  if {$at < 0} {
    set at [string first " $name " $netlist_text]
  }
  if {$at < 0} {
    fail "selftest: flop $name not found in $netlist"
  }
  set from [string first ".SI(" $netlist_text $at]
  set to [string first ")" $netlist_text $from]
  if {$from < 0 || $to < 0 || [string first ";" $netlist_text $at] < $from} {
    fail "selftest: flop $name has no SI connection"
  }
  lappend swapped [list [expr {$from + 4}] [expr {$to - 1}] [string range $netlist_text [expr {$from + 4}] [expr {$to - 1}]]]
}
lassign $swapped first second
foreach edit [lsort -integer -decreasing -index 0 [list [lreplace $first 2 2 [lindex $second 2]] [lreplace $second 2 2 [lindex $first 2]]]] {
  lassign $edit from to net
  set netlist_text [string replace $netlist_text $from $to $net]
}
set damaged [file join $work damaged.v]
spill $damaged $netlist_text
puts "scan_shift: selftest swaps the SI nets [lindex $first 2] and [lindex $second 2] in $damaged"

lassign [simulate damaged $damaged] status output log
if {$status == 0 || ![regexp {(?n)^SCAN MISMATCH} $output] || [regexp {(?n)^SCAN PASS} $output]} {
  puts -nonewline $output
  fail "selftest: the swapped chain was not caught, see $log"
}
puts [join [lrange [split [string trim $output] \n] 0 4] \n]
puts "scan_shift: selftest: the swapped chain failed as it must"

# The first clock gate of the netlist loses its test enable.
set netlist_text [slurp $netlist]
if {![regexp -indices {(?w)^\s*ICG\w+\s+(\\\S+|\S+)\s*\([^;]*?\.SE\(([^()]*?)\)} $netlist_text match gate_at net_at]} {
  fail "selftest: no clock gate with an SE pin in $netlist"
}
set gate [string range $netlist_text {*}$gate_at]
set netlist_text [string replace $netlist_text {*}$net_at "1'b0"]
set damaged [file join $work damaged_gate.v]
spill $damaged $netlist_text
puts "scan_shift: selftest ties SE of $gate low in $damaged"

lassign [simulate damaged_gate $damaged] status output log
set gate_name [string trimleft $gate \\]
set closed [regexp -all -inline {(?n)^SCAN GATE CLOSED .*$} $output]
if {$status == 0 || [string first $gate_name [lindex $closed 0]] < 0 || [regexp {(?n)^SCAN PASS} $output]} {
  puts -nonewline $output
  fail "selftest: the clock gate without its test enable was not caught, see $log"
}
puts [join [regexp -all -inline {(?n)^SCAN (?:GATE CLOSED|gates|FAIL).*$} $output] \n]
if {[llength $bypass] == 0} {
  puts "SCAN SELFTEST PASS: the swapped chain and the closed clock gate failed as they must"
  exit 0
}

# NEW FLOP BYPASSED
# A pattern names cells whatever their hierarchy and synthesis suffix, and
# [*] stands for any index. The first such flop of the chain description
# whose output feeds the next scan input directly is taken off its chain:
# that input takes the flop's own scan input, while the description still
# lists the flop.
proc quoted {text} {
  regsub -all {[][{}()*+?.\\^$|]} $text {\\&}
}

set expressions {}
foreach pattern $bypass {
  set expression [string map [list [quoted {[*]}] {\[\d+\]}] [quoted $pattern]]
  lappend expressions "^(.*\\.)?${expression}(\\$.*)?\$"
}
set netlist_text [slurp $netlist]
set bypassed ""
foreach line [split [slurp $chains] \n] {
  if {[regexp {^chain (\d+) } $line match chain]} {
    continue
  }
  if {![regexp {^flop (\S+) [01]$} $line match name]} {
    continue
  }
  set matched 0
  foreach expression $expressions {
    if {[regexp $expression $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  if {![regexp -indices "(?w)^\\s*SDF\\w+\\s+\\\\?[quoted $name]\\s*\\((\[^;\]*)\\);" $netlist_text match pins_at]} {
    fail "selftest: flop $name of the chain description not found in $netlist"
  }
  set pins [string range $netlist_text {*}$pins_at]
  if {![regexp {\.SI\(\s*([^()]*?)\s*\)} $pins match scan_in_net]
      || ![regexp {\.QN?\(\s*([^()]*?)\s*\)} $pins match scan_out_net]} {
    fail "selftest: flop $name has no SI or output connection"
  }
  if {[regexp -indices "\\.SI\\(\\s*([quoted $scan_out_net])\\s*\\)" $netlist_text match net_at]} {
    set bypassed $name
    set bypassed_chain $chain
    break
  }
}
if {$bypassed eq ""} {
  fail "selftest: no flop named by $bypass feeds a scan input directly"
}
set netlist_text [string replace $netlist_text {*}$net_at $scan_in_net]
set damaged [file join $work damaged_bypass.v]
spill $damaged $netlist_text
puts "scan_shift: selftest takes $bypassed off chain $bypassed_chain in $damaged"

lassign [simulate damaged_bypass $damaged] status output log
if {$status != 0 && [regexp "(?n)^SCAN MISMATCH chain $bypassed_chain " $output] && ![regexp {(?n)^SCAN PASS} $output]} {
  puts [join [lrange [regexp -all -inline {(?n)^SCAN (?:MISMATCH|FAIL).*$} $output] 0 3] \n]
  puts "SCAN SELFTEST PASS: the swapped chain, the closed clock gate and the bypassed new flop failed as they must"
  exit 0
}
puts -nonewline $output
fail "selftest: the bypassed flop $bypassed was not caught, see $log"

# MACRO CLOCK PINS
# Each macro clock pin joins the input net of the nearest leaf buffer of its
# own tree, one buffer ahead of the registers. That launches read data early
# and gives the macro inputs hold time without delay cells.
proc tree_leaf_buffers {root_net} {
  set leaves {}
  set nets [list $root_net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set lib_cell [get_lib_cells -quiet [[$inst getMaster] getName]]
      if {$lib_cell eq "" || ![get_property [lindex $lib_cell 0] is_buffer]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set out_net [$output getNet]
          set drives_buffer 0
          foreach load [$out_net getITerms] {
            set load_cell [get_lib_cells -quiet [[[$load getInst] getMaster] getName]]
            if {[$load isInputSignal] && $load_cell ne "" && [get_property [lindex $load_cell 0] is_buffer]} {
              set drives_buffer 1
            }
          }
          if {$drives_buffer} {
            lappend nets $out_net
          } else {
            lappend leaves $inst
          }
        }
      }
    }
  }
  return $leaves
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  set leaves [tree_leaf_buffers $root]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set target $root
  set best -1
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      foreach input [$leaf getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set target [$input getNet]
        }
      }
    }
  }
  $iterm connect $target
}
puts "cts: [llength $::macro_clock_pins] macro clock pins joined to the register trees"

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean arrival at the registers once the tree is
# built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

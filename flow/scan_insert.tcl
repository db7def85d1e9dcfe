set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan insertion: the design has no scan_en net"
}

# PLAIN FLOPS
set plain_flops {}
set unswappable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master_name]} {
    lappend plain_flops $inst
  } elseif {[string match DFF* $master_name]} {
    lappend unswappable "[$inst getName] ($master_name)"
  }
}
if {[llength $unswappable] > 0} {
  error "scan insertion: [llength $unswappable] flops have no scan equivalent: [lrange $unswappable 0 9]"
}

# SWAP
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan insertion: no master $scan_name for $name"
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$data eq "NULL" || $clock eq "NULL"} {
    error "scan insertion: $name has an open D or CLK pin"
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # SI shares the D net until stitching, so the flop behaves as before and
  # placement sees no new wire.
  [$scan_flop findITerm SI] connect $data
  incr swapped
}

puts "scan insertion: $swapped flops swapped for scan flops"

# HOLD BUFFER STRIPS
# Global placement is done, so the strips go.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# CLOCK GATE COPIES
source [file join [file dirname [info script]] gate_copies.tcl]

# SCAN CHAINS
# The chains are stitched by location once the cells have their places.
source [file join [file dirname [info script]] scan_stitch.tcl]

# HOLD BUFFER STRIPS
# Global placement is done, so the strips go.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# SYNCHRONIZER STAGES
if {$::env(FLOW_SYNC_STAGES)} {
  source [file join [file dirname [info script]] sync_stages.tcl]
}

# CLOCK GATE COPIES
source [file join [file dirname [info script]] gate_copies.tcl]
if {$::env(FLOW_GATE_SPAN) > 0} {
  source [file join [file dirname [info script]] gate_split.tcl]
}

# SCAN CHAINS
# The chains are stitched by location once the cells have their places.
source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE CELLS
if {$::env(FLOW_SPARES)} {
  source [file join [file dirname [info script]] spares.tcl]
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_insert.tcl]

# A swapped flop is a new instance, and the exceptions that named the old
# one's pins are gone with it, so the constraints are read again.
read_sdc $::env(FLOW_SDC_FILE)

[tasks]
prove

[options]
mode prove
multiclock on
depth 24

[engines]
smtbmc yices

[script]
read_slang --top tlc_ring_node_hold tlc_ring_node_hold.sv tlc_pkg.sv tlc_ring_node.sv tlc_sync.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
prep -top tlc_ring_node_hold
memory

[files]
tests/formal/tlc_ring_node_hold.sv
rtl/tlc_pkg.sv
tlc_ring_node.sv NODE_SOURCE
rtl/tlc_sync.sv
rtl/tlc_clock_gate.sv
tests/formal/tlc_clock_gate_cell.sv

[tasks]
ports
outstanding
window table
selftest table

[options]
mode prove
multiclock on
ports: depth 16
outstanding: depth 40
window: depth 16
selftest: depth 40

[engines]
smtbmc yices

[script]
ports: read_slang -G BYTE_3_COMPARE=0 --top tlc_ring_node_miter tlc_ring_node_miter.sv tlc_pkg.sv tlc_ring_node.sv tlc_ring_node_mutant.sv tlc_sync.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
outstanding: read_slang -G BYTE_3_COMPARE=1 --top tlc_ring_node_miter tlc_ring_node_miter.sv tlc_pkg.sv tlc_ring_node.sv tlc_ring_node_mutant.sv tlc_sync.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
table: read_slang -G BYTE_3_COMPARE=2 --top tlc_ring_node_miter tlc_ring_node_miter.sv tlc_pkg.sv tlc_ring_node.sv tlc_ring_node_mutant.sv tlc_sync.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
prep -top tlc_ring_node_miter
memory

[files]
tests/formal/tlc_ring_node_miter.sv
rtl/tlc_pkg.sv
rtl/tlc_ring_node.sv
tlc_ring_node_mutant.sv MUTANT_COPY
rtl/tlc_sync.sv
rtl/tlc_clock_gate.sv
tests/formal/tlc_clock_gate_cell.sv

[tasks]
prove
read_value

[options]
prove: mode prove
read_value: mode bmc
multiclock on
depth 20

[engines]
smtbmc z3

[script]
read_slang --top tlc_event_stall_trail tlc_event_stall_trail.sv tlc_pkg.sv tlc_registers.sv tlc_event_queue.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
chformal -assert -remove a:src=tlc_event_queue.sv:*
read_value: chformal -assert -remove tlc_event_stall_trail/lemma_*
prep -top tlc_event_stall_trail

[files]
tests/formal/tlc_event_stall_trail.sv
tlc_pkg.sv RTL_DIR/tlc_pkg.sv
tlc_registers.sv RTL_DIR/tlc_registers.sv
tlc_event_queue.sv QUEUE_SOURCE
tlc_clock_gate.sv RTL_DIR/tlc_clock_gate.sv
tests/formal/tlc_clock_gate_cell.sv

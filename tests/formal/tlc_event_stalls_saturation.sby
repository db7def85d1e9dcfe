[tasks]
prove

[options]
mode prove
multiclock on
depth 8

[engines]
smtbmc z3

[script]
read_slang --top tlc_event_stalls_saturation tlc_event_stalls_saturation.sv tlc_pkg.sv tlc_registers.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
prep -top tlc_event_stalls_saturation

[files]
tests/formal/tlc_event_stalls_saturation.sv
tlc_pkg.sv RTL_DIR/tlc_pkg.sv
tlc_registers.sv REGISTERS_SOURCE
tlc_clock_gate.sv RTL_DIR/tlc_clock_gate.sv
tests/formal/tlc_clock_gate_cell.sv

[tasks]
prove
clear

[options]
prove: mode prove
prove: depth 4
clear: mode bmc
clear: depth 24
multiclock on

[engines]
smtbmc z3

[script]
prove: read_slang -G LEMMAS=1 --top tlc_tap_fifo_reset_delay tlc_tap_fifo_reset_delay.sv tlc_tap_fifo.sv tlc_sync.sv tlc_rf_64x64.sv fakeregfile_64x64_stub.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
clear: read_slang -G LEMMAS=0 --top tlc_tap_fifo_reset_delay tlc_tap_fifo_reset_delay.sv tlc_tap_fifo.sv tlc_sync.sv tlc_rf_64x64.sv fakeregfile_64x64_stub.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
chformal -assert -remove a:src=tlc_tap_fifo.sv:*
prep -top tlc_tap_fifo_reset_delay
memory

[files]
tests/formal/tlc_tap_fifo_reset_delay.sv
tlc_tap_fifo.sv FIFO_SOURCE
rtl/tlc_sync.sv
rtl/tlc_rf_64x64.sv
tests/formal/fakeregfile_64x64_stub.sv
rtl/tlc_clock_gate.sv
tests/formal/tlc_clock_gate_cell.sv

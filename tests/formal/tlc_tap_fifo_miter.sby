[tasks]
literal literal_stages
every_free
every_ordered
selftest literal_stages

[options]
mode prove
multiclock on
depth 24
every_ordered: depth 16

[engines]
smtbmc yices

[script]
literal_stages: read_slang -G CORE_FASTER=0 -G EVERY_STAGE=0 --top tlc_tap_fifo_miter tlc_tap_fifo_miter.sv tlc_tap_fifo.sv tlc_tap_fifo_mutant.sv tlc_sync.sv tlc_sync_mutant.sv tlc_reset_sync.sv tlc_rf_64x64.sv fakeregfile_64x64_stub.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
every_free: read_slang -G CORE_FASTER=0 -G EVERY_STAGE=1 --top tlc_tap_fifo_miter tlc_tap_fifo_miter.sv tlc_tap_fifo.sv tlc_tap_fifo_mutant.sv tlc_sync.sv tlc_sync_mutant.sv tlc_reset_sync.sv tlc_rf_64x64.sv fakeregfile_64x64_stub.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
every_ordered: read_slang -G CORE_FASTER=1 -G EVERY_STAGE=1 --top tlc_tap_fifo_miter tlc_tap_fifo_miter.sv tlc_tap_fifo.sv tlc_tap_fifo_mutant.sv tlc_sync.sv tlc_sync_mutant.sv tlc_reset_sync.sv tlc_rf_64x64.sv fakeregfile_64x64_stub.sv tlc_clock_gate.sv tlc_clock_gate_cell.sv
chformal -assert -remove a:src=tlc_tap_fifo.sv:* a:src=tlc_tap_fifo_mutant.sv:*
prep -top tlc_tap_fifo_miter
memory

[files]
tests/formal/tlc_tap_fifo_miter.sv
rtl/tlc_tap_fifo.sv
tlc_tap_fifo_mutant.sv FIFO_COPY
rtl/tlc_sync.sv
tlc_sync_mutant.sv SYNC_COPY
rtl/tlc_reset_sync.sv
rtl/tlc_rf_64x64.sv
tests/formal/fakeregfile_64x64_stub.sv
rtl/tlc_clock_gate.sv
tests/formal/tlc_clock_gate_cell.sv

[options]
mode bmc
depth 1

[engines]
smtbmc z3

[script]
read_slang --top tlc_window_next_miter tlc_window_next_miter.sv tlc_range_classify.sv tlc_range_classify_mutant.sv
prep -top tlc_window_next_miter

[files]
tests/formal/tlc_window_next_miter.sv
rtl/tlc_range_classify.sv
tlc_range_classify_mutant.sv MUTANT_COPY

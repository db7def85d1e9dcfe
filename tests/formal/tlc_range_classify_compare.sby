[tasks]
two_a
two_b
four_a
four_b

[options]
mode bmc
depth 1

[engines]
smtbmc z3

[script]
two_a: read_slang -G INTERVALS=2 -G TAP_B=0 --top tlc_range_classify_compare tlc_range_classify_compare.sv tlc_range_classify.sv
two_b: read_slang -G INTERVALS=2 -G TAP_B=1 --top tlc_range_classify_compare tlc_range_classify_compare.sv tlc_range_classify.sv
four_a: read_slang -G INTERVALS=4 -G TAP_B=0 --top tlc_range_classify_compare tlc_range_classify_compare.sv tlc_range_classify.sv
four_b: read_slang -G INTERVALS=4 -G TAP_B=1 --top tlc_range_classify_compare tlc_range_classify_compare.sv tlc_range_classify.sv
prep -top tlc_range_classify_compare

[files]
tests/formal/tlc_range_classify_compare.sv
tlc_range_classify.sv CLASSIFY_SOURCE

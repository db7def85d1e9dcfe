#!/usr/bin/env python3
"""Writes the proof that two engines' interval words read back the same range."""

import argparse
import re
import sys

STATEMENTS = {
    "span": r"assign span = (.*?);",
    "word": r"assign write_word\[lane\]\[64\*half \+: 64\] =\s*(.*?);",
    "start": r"assign mem_start\[r\] = (.*?);",
    "end": r"assign mem_end\[r\] = (.*?);",
    "flag": r"assign mem_flag\[r\] = (.*?);",
    "valid": r"assign mem_valid\[r\] = (.*?);",
}

SIDE = """module {name} (
  input  logic [31:0] start_in,
  input  logic [31:0] end_in,
  input  logic        flag_in,
  input  logic        valid_in,
  output logic [31:0] start_out,
  output logic [31:0] end_out,
  output logic        flag_out,
  output logic        valid_out
);
  localparam int R = 0;
  logic [0:0][31:0] recent_start;
  logic [0:0][31:0] recent_end;
  logic [0:0]       recent_flag;
  logic [0:0]       recent_valid;
  logic [31:0]      span;
  logic [63:0]      range_word;

  assign recent_start[0] = start_in;
  assign recent_end[0] = end_in;
  assign recent_flag[0] = flag_in;
  assign recent_valid[0] = valid_in;
  assign span = {span};
  assign range_word = {word};
  assign start_out = {start};
  assign end_out = {end};
  assign flag_out = {flag};
  assign valid_out = {valid};
endmodule
"""

TOP = """module tlc_interval_word (
  input logic [31:0] start_in,
  input logic [31:0] end_in,
  input logic        flag_in,
  input logic        valid_in
);
  logic [31:0] start_a, start_b, end_a, end_b;
  logic        flag_a, flag_b, valid_a, valid_b;

  interval_word_reference u_reference (start_in, end_in, flag_in, valid_in, start_a, end_a, flag_a, valid_a);
  interval_word_level u_level (start_in, end_in, flag_in, valid_in, start_b, end_b, flag_b, valid_b);

  always_comb begin
    assert (valid_a == valid_b && flag_a == flag_b);
    assert (start_a == start_b && end_a == end_b);
  end
endmodule
"""


def expressions(path, need_span):
    text = open(path).read()
    found = {}
    for name, pattern in STATEMENTS.items():
        matches = re.findall(pattern, text, re.S)
        if len(matches) > 1 or (not matches and (name != "span" or need_span)):
            sys.exit(f"interval_word: {path} has {len(matches)} statements for {name}, one expected")
        found[name] = " ".join(matches[0].split()) if matches else "32'b0"
    if need_span != ("span" in found and found["span"] != "32'b0"):
        sys.exit(f"interval_word: {path} does not match the expected form")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="engine whose words are the reference (release 1.3's)")
    parser.add_argument("level", help="the level's engine")
    parser.add_argument("proof", help="SystemVerilog file to write")
    args = parser.parse_args()

    reference = expressions(args.reference, need_span=True)
    level = expressions(args.level, need_span=False)
    with open(args.proof, "w") as proof:
        proof.write(SIDE.format(name="interval_word_reference", **reference) + "\n")
        proof.write(SIDE.format(name="interval_word_level", **level) + "\n")
        proof.write(TOP)
    for side, found in (("reference", reference), ("level", level)):
        print(f"interval_word: {side} word {found['word']}")
        print(f"interval_word: {side} end {found['end']}, valid {found['valid']}")


if __name__ == "__main__":
    main()

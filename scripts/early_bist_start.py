#!/usr/bin/env python3
"""Move the BIST start of a copy of the TAP away from its update edge.

The copy drives bist_run from a register of its own, while bist_run_q, which Capture-DR reads
back, keeps its update. The TAP updates at the falling tck edge in Update-DR. The
variants take the new value earlier or later than that:

  shift   the bit as it is shifted in, at the rising edge that leaves Shift-DR (1.5 tck early)
  exit1   the shifted bit at the falling edge in Exit1-DR (1 tck early)
  rise    the shifted bit at the rising edge into Update-DR (half a tck early)
  leave   the shifted bit at the rising edge that leaves Update-DR, where release 2.0 updates
          (half a tck late)
"""
import sys

source, target, variant = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

variants = {
    "shift": ("posedge", "state_q == SHIFT_DR", "tap_tdi"),
    "exit1": ("negedge", "state_q == EXIT1_DR", "flag_shift_q"),
    "rise": ("posedge", "state_d == UPDATE_DR", "flag_shift_q"),
    "leave": ("posedge", "state_q == UPDATE_DR", "flag_shift_q"),
}
if variant not in variants:
    sys.exit(f"early_bist_start: unknown variant {variant}, expected one of {', '.join(variants)}")
edge, state, value = variants[variant]

assign = "  assign bist_run = bist_run_q;\n"
if text.count(assign) != 1:
    sys.exit("early_bist_start: the assignment of bist_run was not found")

moved = (
    "  logic bist_run_moved;\n\n"
    f"  always_ff @({edge} tck or negedge trst_n) begin\n"
    "    if (!trst_n) begin\n"
    "      bist_run_moved <= 1'b0;\n"
    "    end else if (state_q == TEST_LOGIC_RESET) begin\n"
    "      bist_run_moved <= 1'b0;\n"
    f"    end else if ({state} && instruction_q == IR_BIST_RUN) begin\n"
    f"      bist_run_moved <= {value};\n"
    "    end\n"
    "  end\n\n"
    "  assign bist_run = bist_run_moved;\n"
)
open(target, "w").write(text.replace(assign, moved, 1))

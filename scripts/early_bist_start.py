#!/usr/bin/env python3
"""Start BIST before the TAP update in a copy of rtl/tap.sv.

Each variant moves where BIST_RUN takes its new value to an earlier state of the DR scan:
shift takes each bit as it is shifted in, exit1 takes the shifted bit at Exit1-DR, and fall
takes it at the falling tck edge in Update-DR, where IEEE 1149.1 updates, half a tck period
before this TAP. The probe asks whether the bench's BIST window tells them from the design,
which updates at the rising edge that leaves Update-DR.
"""
import sys

source, target, variant = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

update = (
    "    end else if (state_q == UPDATE_DR) begin\n"
    "      if (instruction_q == IR_SCAN_MODE) begin\n"
    "        scan_mode_q <= flag_shift_q;\n"
    "      end\n"
    "      if (instruction_q == IR_BIST_RUN) begin\n"
    "        bist_run_q <= flag_shift_q;\n"
    "      end\n"
    "    end\n"
)
if text.count(update) != 1:
    sys.exit("early_bist_start: the Update-DR branch of the mode registers was not found")

# The falling-edge copy keeps bist_run_q, which Capture-DR reads back, and drives the run from
# a register of its own.
if variant == "fall":
    assign = "  assign bist_run = bist_run_q;\n"
    if text.count(assign) != 1:
        sys.exit("early_bist_start: the assignment of bist_run was not found")
    falling = (
        "  logic bist_run_fall;\n\n"
        "  always_ff @(negedge tck or negedge trst_n) begin\n"
        "    if (!trst_n) begin\n"
        "      bist_run_fall <= 1'b0;\n"
        "    end else if (state_q == TEST_LOGIC_RESET) begin\n"
        "      bist_run_fall <= 1'b0;\n"
        "    end else if (state_q == UPDATE_DR && instruction_q == IR_BIST_RUN) begin\n"
        "      bist_run_fall <= flag_shift_q;\n"
        "    end\n"
        "  end\n\n"
        "  assign bist_run = bist_run_fall;\n"
    )
    open(target, "w").write(text.replace(assign, falling, 1))
    sys.exit(0)

early = {
    "shift": ("SHIFT_DR", "tap_tdi"),
    "exit1": ("EXIT1_DR", "flag_shift_q"),
}
if variant not in early:
    sys.exit(f"early_bist_start: unknown variant {variant}, expected fall or one of {', '.join(early)}")
state, value = early[variant]

changed = update.replace(
    "      if (instruction_q == IR_BIST_RUN) begin\n"
    "        bist_run_q <= flag_shift_q;\n"
    "      end\n",
    "",
)[: -len("    end\n")] + (
    f"    end else if (state_q == {state}) begin\n"
    "      if (instruction_q == IR_BIST_RUN) begin\n"
    f"        bist_run_q <= {value};\n"
    "      end\n"
    "    end\n"
)
text = text.replace(update, changed, 1)
open(target, "w").write(text)

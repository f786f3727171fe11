#!/usr/bin/env python3
"""Prove a surviving mutant of the reset synchronizer equivalent at the module's outputs.

Mutant 23 of sign-off's draw with seed 59 holds u_rst's inverted test mode at 1. The script
writes the mutated copy of rtl/sq_reset_sync.sv (module renamed), models of the two kit cells that
the module instantiates (AND2 and OR2, by their function), and proves with Yosys that the outputs
of the original and of the copy are equal in every cycle from a start of zeros, by induction over
all input sequences. The asynchronous clear is turned into logic on the flops' outputs
(async2sync), which keeps its zero-delay behaviour. With --bad it proves a mutant that does change
the outputs (the inverted test mode held at 0), and must fail.
"""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = """module AND2x2_ASAP7_75t_R (input A, input B, output Y); assign Y = A & B; endmodule
module OR2x2_ASAP7_75t_R (input A, input B, output Y); assign Y = A | B; endmodule
"""
ORIGINAL = "assign test_mode_n = ~test_mode;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", action="store_true", help="prove a mutant that is not equivalent")
    arguments = parser.parse_args()

    source = (ROOT / "rtl" / "sq_reset_sync.sv").read_text()
    if source.count(ORIGINAL) != 1 or source.count("module sq_reset_sync") != 1:
        print("mutant proof: rtl/sq_reset_sync.sv no longer holds the mutated statement once")
        return 1
    value = "1'b0" if arguments.bad else "1'b1"
    mutant = source.replace(ORIGINAL, f"assign test_mode_n = {value};").replace(
        "module sq_reset_sync", "module mutant_sync")
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "cells.v").write_text(CELLS)
        (folder / "mutant.sv").write_text(mutant)
        script = (f"read_verilog -sv {folder}/cells.v {ROOT}/rtl/sq_reset_sync.sv {folder}/mutant.sv; "
                  "hierarchy -check; proc; flatten; opt_clean; rename sq_reset_sync gold; "
                  "rename mutant_sync gate; async2sync; miter -equiv -flatten -make_assert gold gate miter; "
                  "hierarchy -top miter; sat -verify -prove-asserts -tempinduct -seq 1 -maxsteps 8 "
                  "-set-init-zero miter")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        print(result.stdout[-1500:] + result.stderr[-1500:])
        print(f"mutant proof: the outputs of u_rst with test_mode_n held at {value} are NOT proved equal")
        return 1
    print(f"mutant proof: the outputs of u_rst with test_mode_n held at {value} equal the original's "
          "in every cycle (induction)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

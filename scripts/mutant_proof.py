#!/usr/bin/env python3
"""Prove surviving mutants of other draws equivalent at their module's outputs.

Each proof names a module, a statement of its source and the mutant's version of it. The script
writes the mutated copy of the module (renamed), models of the two kit cells that the RTL
instantiates (AND2 and OR2, by their function), and proves with Yosys that the outputs of the
original and of the copy are equal in every cycle, by induction over all input sequences: from a
start of zeros on a miter of the two ("miter"), or with the registers of the two matched by name,
every register and wire of the copy then proved equal to the original's ("registers"). An asynchronous clear is turned into logic on the flops' outputs (async2sync),
which keeps its zero-delay behaviour. With --bad it proves a mutant that does change the outputs,
and must fail.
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
PROOFS = {
    # seed 59, mutant 23: u_rst's inverted test mode held at 1
    "reset_bypass": {
        "module": "sq_reset_sync",
        "files": ["rtl/sq_reset_sync.sv"],
        "original": "assign test_mode_n = ~test_mode;",
        "mutant": "assign test_mode_n = 1'b1;",
        "bad": "assign test_mode_n = 1'b0;",
        "method": "miter",
    },
    # seed 11, mutant 18: draining after the drain count's step held at 1
    "mbist_drain": {
        "module": "sq_mbist",
        "files": ["rtl/sq_sync.sv", "rtl/sq_mbist.sv"],
        "original": "drain_count <= drain_count + 2'd1;",
        "mutant": "drain_count <= drain_count + 2'd1;\n      draining <= 1'b1;",
        "bad": "drain_count <= drain_count + 2'd1;\n      draining <= 1'b0;",
        "method": "registers",
    },
}


def prove(name, bad):
    proof = PROOFS[name]
    module = proof["module"]
    path = ROOT / proof["files"][-1]
    source = path.read_text()
    if source.count(proof["original"]) != 1 or source.count(f"module {module}") != 1:
        print(f"{name}: {path.name} no longer holds the mutated statement once")
        return False
    change = proof["bad" if bad else "mutant"]
    mutant = source.replace(proof["original"], change).replace(f"module {module}", "module mutant_copy")
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "cells.v").write_text(CELLS)
        (folder / "mutant.sv").write_text(mutant)
        files = " ".join(str(ROOT / file) for file in proof["files"])
        script = (f"read_verilog -sv {folder}/cells.v {files} {folder}/mutant.sv; "
                  f"hierarchy -check; proc; flatten; opt_clean; rename {module} gold; "
                  "rename mutant_copy gate; async2sync; ")
        if proof["method"] == "miter":
            script += ("miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
                       "sat -verify -prove-asserts -tempinduct -seq 1 -maxsteps 8 -set-init-zero miter")
        else:
            # registers matched by name: every register and output of the copy proved equal to the original's
            script += ("equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; "
                       "equiv_induct -seq 2; equiv_status -assert")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    what = " ".join(change.split())
    if result.returncode != 0:
        print(result.stdout[-1500:] + result.stderr[-1500:])
        print(f"{name}: the outputs of {module} with '{what}' are NOT proved equal to the original's")
        return False
    print(f"{name}: the outputs of {module} with '{what}' equal the original's in every cycle (induction)")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", action="store_true", help="prove mutants that are not equivalent")
    parser.add_argument("--name", choices=sorted(PROOFS), help="one proof only")
    arguments = parser.parse_args()
    results = [prove(name, arguments.bad) for name in PROOFS if arguments.name in (None, name)]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

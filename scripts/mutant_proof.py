#!/usr/bin/env python3
"""Prove surviving mutants of other draws equivalent at their module's outputs (or, for a clamp, at its reader's).

Each proof names a module, a statement of its source and the mutant's version of it. The script
writes the mutated copy of the module (renamed), models of the two kit cells that the RTL
instantiates (AND2 and OR2, by their function), and proves with Yosys that the outputs of the
original and of the copy are equal in every cycle, by induction over all input sequences: from a
start of zeros on a miter of the two ("miter"), or with the registers of the two matched by name,
every register and wire of the copy then proved equal to the original's ("registers"). For the map
cache and the scheduler ("masked") the mutated register is left unmatched and an invariant over it is
matched in its place, and the map cache's macro wrappers are cut out and shared. An asynchronous clear is turned into logic on the flops' outputs (async2sync),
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
# the end of the refill entries' update, and the mutant's update of entry 7 while in reset after it
SCHED_ENTRY_END = """          default: begin
            entry_state[e] <= ENTRY_FREE;
          end
        endcase
      end
"""
SCHED_COUNT_IN_RESET = """      if (!rst_n_sync && e == 7) begin
        logic [2:0] writes_in_reset;
        writes_in_reset = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (written_bank[b] && written_entry[b] == 3'(e)) begin
            writes_in_reset = writes_in_reset + 1'b1;
          end
        end
        if (entry_take && op_entry == 3'(e)) begin
          entry_written[e] <= '0;
        end else begin
          entry_written[e] <= entry_written[e] + 5'(writes_in_reset);
        end
      end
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
    # seed 11, mutant 11: see prove_clamp
    "completion_clamp": {
        "method": "clamp",
    },
    # seed 11, control mutant 101: the reset of u_map.miss_page[1] lost; see prove_masked
    "map_miss_page": {
        "method": "masked",
        "module": "sq_map_cache",
        "file": "rtl/sq_map_cache.sv",
        "cut": True,
        "width": 16,
        "mutant": [("        miss_page[i] <= '0;\n", "        if (i != 1) miss_page[i] <= '0;\n")],
        "bad": [("        miss_page[miss_push_pointer] <= update_page;\n",
                 "        miss_page[miss_push_pointer] <= update_page ^ 16'd1;\n")],
        "unmatched": "miss_page[1]",
        # read only where allocated, and written by the miss that allocates it
        "invariant": "miss_allocated[1] ? miss_page[1] : 16'd0",
        "relation": None,
    },
    # seed 59, mutant 9 and control mutant 107: the reset of u_map.table_page[3] lost; see prove_masked
    "map_table_page": {
        "method": "masked",
        "module": "sq_map_cache",
        "file": "rtl/sq_map_cache.sv",
        "cut": True,
        "width": 16,
        "mutant": [("        table_page[i] <= '0;\n", "        if (i != 3) table_page[i] <= '0;\n")],
        "bad": [("        table_page[table_push_pointer] <= writeback ? victim_page : update_page;\n",
                 "        table_page[table_push_pointer] <= writeback ? victim_page : update_page ^ 16'd1;\n")],
        "unmatched": "table_page[3]",
        # read only between the pop and the push pointer, where each entry was pushed
        "invariant": "(table_count >= 3'd4 || 2'(2'd3 - table_pop_pointer) < table_count[1:0]) ? table_page[3] : 16'd0",
        "relation": "2'(table_push_pointer - table_pop_pointer) == table_count[1:0]",
    },
    # seed 37, control mutant 92: the reset no longer holds refill entry 7's beat count, which keeps
    # counting the writes to the entry while rst_n_sync is low; see prove_masked
    "sched_entry_written": {
        "method": "masked",
        "module": "sq_spill_sched",
        "file": "rtl/sq_spill_sched.sv",
        "cut": False,
        "width": 5,
        "mutant": [(SCHED_ENTRY_END, SCHED_ENTRY_END + SCHED_COUNT_IN_RESET)],
        "what": "entry_written[7] counting the entry's writes while rst_n_sync is low",
        "bad": [("          entry_written[e] <= entry_written[e] + 5'(writes);\n",
                 "          entry_written[e] <= entry_written[e] + 5'(writes) + 5'(e == 7);\n")],
        "unmatched": "entry_written[7]",
        # cleared by the take that makes the entry leave ENTRY_FREE, and read only in ENTRY_INFLIGHT
        "invariant": "(entry_state[7] != ENTRY_FREE) ? entry_written[7] : 5'd0",
        "relation": None,
    },
}

# The map cache's two macro wrappers are cut out of both copies: their read data and BIST fail bits
# become inputs that the two copies share, and what the copies drive into them becomes outputs that
# must be equal. A wrapper's outputs depend only on what it was driven with, so equal drive in every
# cycle gives equal read data, and shared free read data cover every content of the macros.
MAP_CUTS = [(".rdata      (tag_rdata),", ".rdata      (),"), (".rdata      (entry_rdata),", ".rdata      (),"),
            (".bist_fail  (bist_fail[0])", ".bist_fail  ()"), (".bist_fail  (bist_fail[1])", ".bist_fail  ()")]
MAP_PORTS = """  input  logic [33:0] cut_tag_rdata,
  input  logic [63:0] cut_entry_rdata,
  input  logic [1:0]  cut_bist_fail,
  output logic        cut_req,
  output logic        cut_we,
  output logic [7:0]  cut_addr,
  output logic [33:0] cut_tag_wdata,
  output logic [63:0] cut_entry_wdata,
"""
MAP_ASSIGNS = """  assign tag_rdata = cut_tag_rdata;
  assign entry_rdata = cut_entry_rdata;
  assign bist_fail = cut_bist_fail;
  assign cut_req = memory_req;
  assign cut_we = memory_we;
  assign cut_addr = memory_addr;
  assign cut_tag_wdata = tag_wdata;
  assign cut_entry_wdata = entry_wdata;
"""


def map_wrapper_stub(name, width):
    return (f"module {name} #(parameter bit OUT_REG = 1) (input logic clk, input logic rst_n_sync, input logic req,\n"
            f"  input logic we, input logic [7:0] addr, input logic [{width - 1}:0] wdata, output logic [{width - 1}:0] rdata,\n"
            "  input logic bist_en, input logic bist_req, input logic bist_we, input logic [7:0] bist_addr,\n"
            "  input logic bist_data, input logic bist_check, input logic bist_clear, output logic bist_fail);\nendmodule\n")


def masked_copy(module_name, changes, proof, gold):
    """The proof's module with the changes applied, the map cache's macro wrappers cut out if asked, and
    the invariant and the relation as outputs."""
    module = proof["module"]
    source = (ROOT / proof["file"]).read_text()
    header = f"module {module}\n" if f"module {module}\n" in source else f"module {module} (\n"
    if source.count(header) != 1:
        return None
    for old, new in changes + (MAP_CUTS if proof["cut"] else []):
        if source.count(old) != 1:
            return None
        source = source.replace(old, new)
    ports = (MAP_PORTS if proof["cut"] else "") + (f"  output logic [{proof['width'] - 1}:0] cut_invariant,\n"
                                                     "  output logic        cut_relation,\n")
    source = source.replace(header, header.replace(module, module_name), 1)
    first_port = source.index("(\n", source.index(f"module {module_name}")) if header.endswith("(\n") else \
        source.index(") (\n", source.index(f"module {module_name}")) + 2
    source = source[:first_port + 2] + ports + source[first_port + 2:]
    # The relation is an invariant of the design alone. The gold copy drives 0 and the mutated copy its
    # violation, so that the proof must show the relation in every cycle, and may assume it.
    relation = "1'b0" if gold or proof["relation"] is None else f"!({proof['relation']})"
    end = source.rindex("endmodule")
    return (source[:end] + (MAP_ASSIGNS if proof["cut"] else "") + f"  assign cut_invariant = {proof['invariant']};\n"
            f"  assign cut_relation = {relation};\n" + source[end:])


# seed 11 control 101, seed 59 9 and control 107, seed 37 control 92: a lost reset of one entry of a
# register array. The copies' registers are matched by name except the mutated entry, which may differ;
# the invariant output, masked to where the entry is read, is matched like an output, so that the
# induction may assume it and must prove it. Memories are mapped to registers one entry each.
def prove_masked(name, bad):
    proof = PROOFS[name]
    changes = proof["bad" if bad else "mutant"]
    gold = masked_copy("gold", [], proof, True)
    gate = masked_copy("gate", changes, proof, False)
    module = proof["module"]
    if gold is None or gate is None:
        print(f"{name}: {proof['file']} no longer holds the statements that the proof rewrites once")
        return False
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        stubs = map_wrapper_stub("sq_sram_256x34", 34) + map_wrapper_stub("sq_sram_256x64", 64) if proof["cut"] else ""
        (folder / "stubs.sv").write_text(stubs)
        (folder / "gold.sv").write_text(gold)
        (folder / "gate.sv").write_text(gate)
        (folder / "unmatched.txt").write_text(proof["unmatched"] + "\n")
        script = (f"read_slang --ignore-assertions {ROOT}/rtl/sq_pkg.sv {folder}/stubs.sv {folder}/gold.sv "
                  f"{folder}/gate.sv --top gold --top gate; proc; memory_dff; memory_collect; memory_map; "
                  "opt_clean; async2sync; "
                  f"equiv_make -blacklist {folder}/unmatched.txt gold gate equiv; hierarchy -top equiv; "
                  "equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=900)
    what = " and ".join(" ".join(new.split()) for _, new in changes)
    if not bad and "what" in proof:
        what = proof["what"]
    if result.returncode != 0:
        print(result.stdout[-1500:] + result.stderr[-1500:])
        print(f"{name}: the outputs of {module} with '{what}' are NOT proved equal to the original's")
        return False
    cut = ", macro wrappers cut and shared" if proof["cut"] else ""
    print(f"{name}: the outputs of {module} with '{what}' equal the original's in every cycle "
          f"(induction, registers matched but {proof['unmatched']}{cut})")
    return True


# seed 11, mutant 11: the enable of the completion clamp's AND cell for cpl_data bit 84 held at 1, so
# that bit passes while the region is isolated. The proof joins the clamp group u_clamp_completion and
# its only reader, u_order, in one module, whose cpl_* inputs come through the clamp.
CPL_PORTS = [("cpl_valid", 1), ("cpl_op", 2), ("cpl_tag", 4), ("cpl_slot", 2), ("cpl_error", 1), ("cpl_data", 256)]
CPL_WIDTH = sum(width for _, width in CPL_PORTS)
CPL_BIT = 84


def clamped_tracker(module_name, passed_bit):
    """sq_order_tracker with its completion inputs taken through sq_iso_and; passed_bit, if any, bypasses it."""
    source = (ROOT / "rtl" / "sq_order_tracker.sv").read_text()
    if source.count("module sq_order_tracker (") != 1:
        return None
    for port, width in CPL_PORTS:
        found = [line for line in source.splitlines() if line.strip().startswith("input") and
                 line.strip().rstrip(",").split()[-1] == port]
        if len(found) != 1:
            return None
        source = source.replace(found[0], found[0].replace(port, f"sw_{port}"), 1)
    source = source.replace("module sq_order_tracker (", f"module {module_name} (\n  input  logic         iso_en,", 1)
    names = ", ".join(port for port, _ in CPL_PORTS)
    inputs = ", ".join(f"sw_{port}" for port, _ in CPL_PORTS)
    lines = [f"  logic [{CPL_WIDTH - 1}:0] clamped;",
             f"  logic [{CPL_WIDTH - 1}:0] unclamped;"]
    lines += [f"  logic {'' if width == 1 else f'[{width - 1}:0] '}{port};" for port, width in CPL_PORTS]
    lines += [f"  assign unclamped = {{{inputs}}};",
              f"  sq_iso_and #(.WIDTH({CPL_WIDTH})) u_clamp_completion (.iso_en(iso_en), .data_in(unclamped), "
              ".data_out(clamped));"]
    if passed_bit is None:
        lines.append(f"  assign {{{names}}} = clamped;")
    else:
        parts = [f"clamped[{CPL_WIDTH - 1}:{passed_bit + 1}]"] if passed_bit < CPL_WIDTH - 1 else []
        parts.append(f"unclamped[{passed_bit}]")
        parts += [f"clamped[{passed_bit - 1}:0]"] if passed_bit > 0 else []
        lines.append(f"  assign {{{names}}} = {{{', '.join(parts)}}};")
    header_end = source.index(");", source.index(f"module {module_name}")) + 2
    return source[:header_end] + "\n" + "\n".join(lines) + "\n" + source[header_end:]


def prove_clamp(name, bad):
    # the bad mutant passes cpl_valid (bit 265), which u_order does use while the region is isolated
    passed = CPL_WIDTH - 1 if bad else CPL_BIT
    gold = clamped_tracker("gold_copy", None)
    gate = clamped_tracker("mutant_copy", passed)
    if gold is None or gate is None:
        print(f"{name}: sq_order_tracker.sv no longer has the completion inputs that the proof rewrites")
        return False
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "cells.v").write_text(CELLS)
        (folder / "gold.sv").write_text(gold)
        (folder / "mutant.sv").write_text(gate)
        # the clamp's outputs differ by the mutant's making; every register and output of u_order is matched
        (folder / "unmatched.txt").write_text("".join(f"{port}\n" for port, _ in CPL_PORTS))
        script = (f"read_slang --ignore-assertions {folder}/cells.v {ROOT}/rtl/sq_iso_and.sv {folder}/gold.sv "
                  f"{folder}/mutant.sv --top gold_copy --top mutant_copy; "
                  "proc; memory; opt_clean; rename gold_copy gold; rename mutant_copy gate; "
                  f"async2sync; equiv_make -blacklist {folder}/unmatched.txt gold gate equiv; hierarchy -top equiv; "
                  "equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    what = f"bit {passed} of u_clamp_completion passed unclamped"
    if result.returncode != 0:
        print(result.stdout[-1500:] + result.stderr[-1500:])
        print(f"{name}: the outputs of u_order behind the clamp with {what} are NOT proved equal to the original's")
        return False
    print(f"{name}: the outputs of u_order behind the clamp with {what} equal the original's in every cycle "
          "(induction, registers matched)")
    return True


def prove(name, bad):
    proof = PROOFS[name]
    if proof["method"] == "clamp":
        return prove_clamp(name, bad)
    if proof["method"] == "masked":
        return prove_masked(name, bad)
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

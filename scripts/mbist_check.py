#!/usr/bin/env python3
"""Memory BIST of all 13 macros through the TAP, in simulation."""

import argparse
import re
from pathlib import Path

import simulation
from simulation import CheckFailed

TESTBENCH = [simulation.OWN / "jtag_master.sv", simulation.OWN / "mbist_tb.sv"]

# fail bits of MBIST_STAT, from bit 3 up
MACROS = [
    "u_pbuf.u_bank[0].u_low.u_macro",
    "u_pbuf.u_bank[0].u_high.u_macro",
    "u_pbuf.u_bank[1].u_low.u_macro",
    "u_pbuf.u_bank[1].u_high.u_macro",
    "u_pbuf.u_bank[2].u_low.u_macro",
    "u_pbuf.u_bank[2].u_high.u_macro",
    "u_pbuf.u_bank[3].u_low.u_macro",
    "u_pbuf.u_bank[3].u_high.u_macro",
    "u_map.u_tags.u_macro",
    "u_map.u_entries.u_macro",
    "u_pool.u_pages.u_macro",
    "u_spill_refill.u_staging.u_macro",
    "u_spill_refill.u_reorder.u_macro",
]
CLEAN_STATUS = 0x0005


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="gate-level netlist; the RTL when left out")
    parser.add_argument("--simulator", required=True, help="simulator command, which takes a file list last")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--stuck", choices=MACROS, help="plant a stuck cell in this macro; its fail bit must be set")
    parser.add_argument("--row", type=int, default=37)
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--value", type=int, choices=(0, 1), default=0)
    return parser.parse_args()


def check():
    options = arguments()
    folder = simulation.work_folder(options.work)
    sources = list(simulation.kit_models()) + simulation.macro_models()
    if options.netlist:
        design = simulation.load_netlist(options.netlist)
        found = set(instance.name.lstrip("\\") for instance in design.instances if instance.cell in simulation.MACROS)
        if found != set(MACROS):
            raise CheckFailed(f"macros in the netlist differ from the 13 of the BIST: {sorted(found ^ set(MACROS))}")
        _, flavours = simulation.cell_library(design, folder)
        sources += [flavours, Path(options.netlist).resolve()]
    else:
        sources += simulation.rtl_sources()
    sources += TESTBENCH

    expected = CLEAN_STATUS
    plusargs = []
    if options.stuck:
        expected |= 1 << (3 + MACROS.index(options.stuck))
        plusargs = [f"+stuck_macro={options.stuck}", f"+stuck_row={options.row}", f"+stuck_bit={options.bit}",
                    f"+stuck_value={options.value}"]
    plusargs.append(f"+expect_status={expected:04x}")
    file_list = simulation.write_file_list(folder, sources, plusargs)
    log = folder / "simulation.log"
    code = simulation.simulate(options.simulator, file_list, log, options.timeout)
    result, errors, text = simulation.testbench_result(log)

    planted = re.findall(r"^stuck cell planted: .*$", text, re.M)
    simulation.show(planted + re.findall(r"^status .*$", text, re.M))
    if options.stuck and len(planted) != 1:
        return False, f"the stuck cell was planted in {len(planted)} macro models, not one"
    status = re.findall(r"^status ([0-9a-fA-FxXzZ]{4}) after", text, re.M)
    known = bool(status) and re.fullmatch(r"[0-9a-fA-F]{4}", status[-1]) is not None
    if result == "PASS" and code == 0 and not errors and known and int(status[-1], 16) == expected:
        if options.stuck:
            return True, f"the stuck cell in {options.stuck} sets its fail bit {3 + MACROS.index(options.stuck)} alone"
        return True, "all 13 macros pass March C-"
    simulation.show(errors)
    return False, f"BIST status {status[-1] if status else 'not read'}, expected {expected:04x}"


if __name__ == "__main__":
    simulation.main(check)

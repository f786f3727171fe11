#!/usr/bin/env python3
"""Scan shift simulation through every chain of the placed netlist."""

import argparse
import re
from pathlib import Path

import netlist
import simulation
from simulation import CheckFailed

TESTBENCH = [simulation.OWN / "scan_tb.sv"]
CHAINS = 16
SWITCHED = (14, 15)
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="placed netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    parser.add_argument("--simulator", required=True, help="simulator command, which takes a file list last")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--length-error", type=int, default=0,
                        help="add this to every listed length; the simulation must then fail on every chain")
    return parser.parse_args()


def read_chains(path):
    if not Path(path).is_file():
        raise CheckFailed(f"chain list {path} not found")
    chains = simulation.read_json(path).get("chains", [])
    by_index = {chain["index"]: chain for chain in chains}
    if sorted(by_index) != list(range(CHAINS)):
        raise CheckFailed(f"chain list names chains {sorted(by_index)}, not 0 to {CHAINS - 1}")
    for index, chain in by_index.items():
        if chain["length"] != len(chain["flops"]) or chain["length"] < 1:
            raise CheckFailed(f"chain {index}: length {chain['length']} against {len(chain['flops'])} flops listed")
    return by_index


def source_cell(drivers, bit):
    """The cell that drives a bit, looking through buffers."""
    for _ in range(64):
        sources = drivers.get(bit, [])
        if len(sources) != 1:
            return ""
        instance, _ = sources[0]
        if not PASSING.match(instance.cell):
            return instance.cell
        bit = instance.pins["A"][0]
    return ""


def trace(design, drivers, index):
    """Flops of a chain from scan_out back to scan_in, and the inverting stages on the way."""
    target = f"scan_in[{index}]"
    bit = f"scan_out[{index}]"
    flops = []
    inversions = 0
    clamps = 0
    seen = set()
    aliases = dict(design.assigns)
    while bit != target:
        if bit in seen:
            raise CheckFailed(f"chain {index} loops at {bit}")
        seen.add(bit)
        if bit in aliases:
            bit = aliases[bit]
            continue
        sources = drivers.get(bit, [])
        if len(sources) != 1:
            raise CheckFailed(f"chain {index}: {bit} has {len(sources)} drivers")
        instance, pin = sources[0]
        name = instance.name.lstrip("\\")
        if instance.cell.startswith("SDF"):
            flops.append(name)
            if pin == "QN":
                inversions += 1
            bit = instance.pins["SI"][0]
        elif PASSING.match(instance.cell):
            bit = instance.pins["A"][0]
        elif INVERTING.match(instance.cell):
            inversions += 1
            bit = instance.pins["A"][0]
        elif re.match(r"^(AND|OR)2", instance.cell) and name.startswith("u_iso."):
            # a clamp passes the chain when test_mode holds isolation off; its data input is the chain's
            data = [pin for pin in ("A", "B") if source_cell(drivers, instance.pins[pin][0]).startswith("SDF")]
            if len(data) != 1:
                raise CheckFailed(f"chain {index}: clamp {name} has no single chain input")
            clamps += 1
            bit = instance.pins[data[0]][0]
        else:
            raise CheckFailed(f"chain {index}: {bit} is driven by {instance.cell} {name}, which a chain cannot pass")
    flops.reverse()
    return flops, inversions % 2, clamps


def check():
    options = arguments()
    folder = simulation.work_folder(options.work)
    chains = read_chains(options.chains)
    design = simulation.load_netlist(options.netlist)
    models, flavours = simulation.cell_library(design, folder)
    drivers, _, _ = netlist.drivers_and_loads(design, models)

    # the chain list must be the netlist's chains
    lengths = []
    inverted = []
    stitched = set()
    for index in range(CHAINS):
        flops, parity, clamps = trace(design, drivers, index)
        listed = chains[index]["flops"]
        if flops != listed:
            first = next((position for position, (a, b) in enumerate(zip(flops, listed)) if a != b),
                         min(len(flops), len(listed)))
            raise CheckFailed(f"chain {index}: netlist has {len(flops)} flops, the list {len(listed)}, "
                              f"first difference at position {first}")
        in_region = [name.startswith(simulation.REGION) for name in flops]
        if index in SWITCHED and (not all(in_region) or clamps != 1):
            raise CheckFailed(f"chain {index} must lie in the region and leave it through one clamp")
        if index not in SWITCHED and any(in_region):
            raise CheckFailed(f"chain {index} crosses into the region")
        stitched.update(flops)
        lengths.append(chains[index]["length"] + options.length_error)
        inverted.append(parity)
        print(f"chain {index}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}"
              f"{', through a clamp' if clamps else ''}")
    unstitched = [instance.name for instance in design.instances
                  if instance.cell.startswith("SDF") and instance.name.lstrip("\\") not in stitched]
    if unstitched:
        raise CheckFailed(f"{len(unstitched)} scan flops on no chain, e.g. {unstitched[0]}")

    (folder / "chains.svh").write_text(
        f"localparam int LENGTH [16] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"localparam bit INVERTED [16] = '{{{', '.join(str(bit) for bit in inverted)}}};\n"
        f"localparam int LONGEST = {max(lengths)};\n")
    sources = list(simulation.kit_models()) + simulation.macro_models()
    sources += [flavours, Path(options.netlist).resolve()] + TESTBENCH
    file_list = simulation.write_file_list(folder, sources)
    log = folder / "simulation.log"
    code = simulation.simulate(options.simulator, file_list, log, options.timeout)
    result, errors, text = simulation.testbench_result(log)
    reports = re.findall(r"^chain (\d+) length \d+: (\d+) bits compared, (\d+) mismatches$", text, re.M)
    simulation.show(re.findall(r"^chain \d+ length .*$", text, re.M), CHAINS)
    if len(reports) != CHAINS:
        simulation.show(errors or text.splitlines()[-10:])
        return False, "the testbench did not report every chain"

    if options.length_error:
        failing = [index for index, _, mismatches in reports if int(mismatches) > 0]
        if result == "FAIL" and len(failing) == CHAINS:
            return True, f"with every length off by {options.length_error}, all {CHAINS} chains fail as they must"
        return False, f"with lengths off by {options.length_error}, only chains {failing} failed"
    if result == "PASS" and code == 0 and not errors:
        return True, f"all {CHAINS} chains shift their pattern through ({sum(lengths)} flops)"
    simulation.show(errors)
    return False, f"testbench result {result}, simulator exit code {code}"


if __name__ == "__main__":
    simulation.main(check)

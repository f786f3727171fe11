#!/usr/bin/env python3
"""Four-state simulation with VDD_SW off: no unknown from the region may pass the clamps.

With --random the region's outputs take a new random value at every edge in place of the unknown, and
every always-on register and block output must then equal the twin's, whose region is left alone."""

import argparse
import os
import re
import subprocess
from pathlib import Path

import netlist
import simulation
from simulation import CheckFailed

CLAMP = re.compile(r"u_iso\.(u_clamp_\w+\.g_bit\[\d+\]\.u_clamp|scan_clamp_\d+)")
NOISE_BITS = 4096
TESTBENCH = [simulation.OWN / name for name in ("jtag_master.sv", "dram_model.sv", "sw_off_tb.sv")]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="gate-level netlist; the RTL when left out")
    parser.add_argument("--simulator", required=True, help="simulator command, which takes a file list last")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--def", dest="layout", help="placed DEF of the netlist, whose sw_region group is the region")
    parser.add_argument("--isolation-off", action="store_true", help="open the clamps too; the run must fail")
    parser.add_argument("--random", action="store_true",
                        help="random values in place of unknowns, and registers and outputs equal to the twin's")
    return parser.parse_args()


def register_check(entries):
    """A function that counts always-on registers unknown in the block and known in its twin."""
    lines = ["function automatic int leaked_registers(input string phase);",
             "  int count = 0;"]
    for kind, target, label in entries:
        block = f"tb.dut.{target}"
        twin = f"tb.twin.{target}"
        if kind == "array":
            lines.append(f"  for (int i = $low({block}); i <= $high({block}); i++) begin")
            block += "[i]"
            twin += "[i]"
            label += "[%0d]"
            indent = "    "
            index = ", i"
        else:
            indent = "  "
            index = ""
        lines.append(f"{indent}if ($isunknown({block}) && (({block} ^ {block}) !== ({twin} ^ {twin}))) begin")
        lines.append(f"{indent}  count++;")
        lines.append(f'{indent}  if (count <= 10) $display("ERROR %0t: %s: always-on register {label} unknown, '
                     f'known in the twin", $time, phase{index});')
        lines.append(f"{indent}end")
        if kind == "array":
            lines.append("  end")
    lines.append("  return count;")
    lines.append("endfunction")
    return lines


def divergence_check(entries):
    """A function that counts always-on registers whose value differs from the twin's."""
    lines = ["function automatic int diverged_registers(input string phase);",
             "  int count = 0;"]
    for kind, target, label in entries:
        block = f"tb.dut.{target}"
        twin = f"tb.twin.{target}"
        indent = "  "
        index = ""
        if kind == "array":
            lines.append(f"  for (int i = $low({block}); i <= $high({block}); i++) begin")
            block += "[i]"
            twin += "[i]"
            label += "[%0d]"
            indent = "    "
            index = ", i"
        lines.append(f"{indent}if ({block} !== {twin}) begin")
        lines.append(f"{indent}  count++;")
        lines.append(f'{indent}  if (count <= 10) $display("ERROR %0t: %s: always-on register {label} differs from '
                     f'the twin\'s", $time, phase{index});')
        lines.append(f"{indent}end")
        if kind == "array":
            lines.append("  end")
    lines.append("  return count;")
    lines.append("endfunction")
    return lines


def task(name, statements):
    return [f"task automatic {name}();"] + [f"  {statement}" for statement in statements] + ["endtask", ""]


def region_outputs():
    """Output ports of sq_spill_refill, from its header."""
    text = (simulation.ROOT / "rtl" / "sq_spill_refill.sv").read_text()
    header = re.search(r"module\s+sq_spill_refill\b.*?\(\s*(.*?)\)\s*;", text, re.S)
    if header is None:
        raise CheckFailed("no header of sq_spill_refill")
    outputs = re.findall(r"\boutput\b[^,]*?(\w+)\s*(?:,|$)", header.group(1), re.M)
    if not outputs:
        raise CheckFailed("sq_spill_refill has no outputs")
    return outputs


def rtl_hooks(folder, random):
    """Register list and region ports from the RTL, read by Yosys."""
    models = netlist.read_models(simulation.kit_models())
    stubs = []
    for module in models.values():
        ports = ", ".join(f"{module.direction[port]} {port}" for port in module.order)
        stubs.append(f"(* blackbox *) module {module.name} ({ports}); endmodule")
    for macro in simulation.MACROS:
        words, bits = [int(value) for value in macro.split("_")[1].split("x")]
        address = (words - 1).bit_length()
        stubs.append(f"(* blackbox *) module {macro} (output [{bits - 1}:0] rd_out, input [{address - 1}:0] addr_in, "
                     f"input we_in, input [{bits - 1}:0] wd_in, input clk, input ce_in); endmodule")
    stub_file = folder / "blackboxes.v"
    stub_file.write_text("\n".join(stubs) + "\n")

    sources = " ".join(str(path) for path in simulation.rtl_sources())
    script = (f"read_slang --ignore-assertions --top dakara_sq {sources} {stub_file}; hierarchy -top dakara_sq; proc; "
              f"flatten; write_json {folder}/flat.json")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=environment,
                            timeout=600)
    if result.returncode != 0:
        raise CheckFailed("Yosys could not read the RTL:\n" + result.stdout[-2000:] + result.stderr[-2000:])

    outputs = region_outputs()

    cells = simulation.read_json(folder / "flat.json")["modules"]["dakara_sq"]["cells"]
    entries = []
    variables = set()
    memories = set()
    for name, cell in cells.items():
        if cell["type"] in ("$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$sdffe", "$dffsr", "$dlatch"):
            if not name.startswith("$driver$"):
                raise CheckFailed(f"register {name} cannot be traced to a variable")
            variables.add(name[len("$driver$"):])
        elif cell["type"].startswith("$memwr"):
            memories.add(cell["parameters"]["MEMID"].lstrip("\\"))
    # block-local temporaries of always_ff loops are written before they are read, so they hold no state
    for variable in sorted(variables):
        if not variable.startswith(simulation.REGION) and "$" not in variable:
            entries.append(("variable", variable, variable))
    for memory in sorted(memories):
        if not memory.startswith(simulation.REGION):
            entries.append(("array", memory, memory))
    print(f"RTL: {len(entries)} always-on register variables and arrays, {len(outputs)} region outputs")

    nets = simulation.read_json(folder / "flat.json")["modules"]["dakara_sq"]["netnames"]
    widths = {}
    for port in outputs:
        net = nets.get(f"{simulation.REGION}{port}")
        if net is None:
            raise CheckFailed(f"region output {port} not found in the flat RTL")
        widths[port] = len(net["bits"])
    if max(widths.values()) > NOISE_BITS:
        raise CheckFailed(f"a region output is wider than the {NOISE_BITS} random bits")
    if random:
        forces = [f"force tb.dut.u_spill_refill.{port} = tb.region_noise[{widths[port] - 1}:0];" for port in outputs]
    else:
        forces = [f"force tb.dut.u_spill_refill.{port} = 'x;" for port in outputs]
    releases = [f"release tb.dut.u_spill_refill.{port};" for port in outputs]
    isolation = [f"force tb.{scope}.iso_en = 1'b0;" for scope in ("dut", "twin")]
    return forces, releases, isolation, entries


def region_group(path):
    """Members of the sw_region group of a DEF."""
    if not Path(path).is_file():
        raise CheckFailed(f"DEF {path} not found")
    text = Path(path).read_text()
    groups = re.search(r"^GROUPS\b.*?^END GROUPS", text, re.M | re.S)
    if groups is None:
        raise CheckFailed(f"{path} has no groups")
    for group in re.split(r"^\s*-\s+", groups.group(0), flags=re.M)[1:]:
        words = group.split("+")[0].split()
        if words and words[0] == "sw_region":
            return set(word.replace("\\", "") for word in words[1:])
    raise CheckFailed(f"{path} has no sw_region group")


def netlist_hooks(folder, path, layout, random):
    """Register list and region outputs from a flat netlist."""
    design = simulation.load_netlist(path)
    models, flavours = simulation.cell_library(design, folder)
    drivers, loads, _ = netlist.drivers_and_loads(design, models)

    # the region is the fence's group where the layout gives one, else the unit's cells
    members = region_group(layout) if layout else None

    def in_region(instance):
        name = instance.name.lstrip("\\")
        return name in members if members is not None else name.startswith(simulation.REGION)

    # region outputs: driven in the region, read outside it or at a port
    outputs = set(bit for port in design.ports if design.direction.get(port) == "output"
                  for bit in design.port_bits(port))
    crossing = []
    for bit, sources in drivers.items():
        if not any(in_region(instance) for instance, _ in sources):
            continue
        readers = loads.get(bit, [])
        if bit in outputs or any(not in_region(instance) for instance, _ in readers):
            crossing.append(bit)
    crossing.sort()
    if not crossing:
        raise CheckFailed("no net leaves the region in the netlist")

    # the first always-on cell behind every region output is a clamp, since any other would see a floating input
    unclamped = []
    for bit in crossing:
        if bit in outputs:
            unclamped.append(f"{bit} is a port")
        for instance, pin in loads.get(bit, []):
            name = instance.name.lstrip("\\")
            if not in_region(instance) and not CLAMP.fullmatch(name):
                unclamped.append(f"{bit} reaches {instance.cell} {name} pin {pin}")
    if unclamped:
        simulation.show(unclamped)
        raise CheckFailed(f"{len(unclamped)} loads of region outputs on the always-on side are not clamps")

    # clamp enables: the input of each clamp that the region does not drive
    region_driven = set(bit for bit, sources in drivers.items() if any(in_region(i) for i, _ in sources))
    isolation = set()
    for instance in design.instances:
        name = instance.name.lstrip("\\")
        if not CLAMP.fullmatch(name):
            continue
        inputs = [pin for pin in instance.pins if models[instance.cell].direction.get(pin) == "input"]
        enables = [pin for pin in inputs if not any(bit in region_driven for bit in instance.pins[pin])]
        if len(inputs) != 2 or len(enables) != 1:
            raise CheckFailed(f"clamp {name} has no single enable input")
        value = "1'b1" if instance.cell.startswith("AND") else "1'b0"
        for bit in instance.pins[enables[0]]:
            if not netlist.is_constant(bit):
                isolation.update(f"force tb.{scope}.{bit} = {value};" for scope in ("dut", "twin"))
    if not isolation:
        raise CheckFailed("no clamp found in u_iso")

    entries = []
    for instance in design.instances:
        if simulation.SEQUENTIAL.match(instance.cell) and not in_region(instance):
            pin = models[instance.cell].outputs()[0]
            entries.append(("variable", simulation.pin_reference(instance, pin), instance.name.lstrip("\\")))
    print(f"netlist: {len(design.instances)} cells, {len(entries)} always-on registers, "
          f"{len(crossing)} region outputs, {len(isolation)} clamp enable nets")

    if random:
        forces = [f"force tb.dut.{bit} = tb.region_noise[{index % NOISE_BITS}];" for index, bit in enumerate(crossing)]
    else:
        forces = [f"force tb.dut.{bit} = 1'bx;" for bit in crossing]
    releases = [f"release tb.dut.{bit};" for bit in crossing]
    return forces, releases, sorted(isolation), entries, flavours


def check():
    options = arguments()
    folder = simulation.work_folder(options.work)
    sources = list(simulation.kit_models()) + simulation.macro_models()
    if options.netlist:
        forces, releases, isolation, entries, flavours = netlist_hooks(folder, options.netlist, options.layout, options.random)
        sources += [flavours, Path(options.netlist).resolve()]
    elif options.layout:
        raise CheckFailed("a DEF goes with a netlist")
    else:
        forces, releases, isolation, entries = rtl_hooks(folder, options.random)
        sources += simulation.rtl_sources()
    sources += TESTBENCH

    hooks = task("force_region_unknown", forces) + task("release_region", releases)
    hooks += task("force_isolation_off", isolation) + register_check(entries) + divergence_check(entries)
    (folder / "design_hooks.svh").write_text("\n".join(hooks) + "\n")

    plusargs = ["+isolation_off"] if options.isolation_off else []
    if options.random:
        plusargs.append("+region_random")
    file_list = simulation.write_file_list(folder, sources, plusargs)
    log = folder / "simulation.log"
    code = simulation.simulate(options.simulator, file_list, log, options.timeout)
    result, errors, text = simulation.testbench_result(log)

    if result is None:
        simulation.show(text.splitlines()[-20:])
        return False, "the testbench gave no result"
    if options.isolation_off:
        leaks = [line for line in errors if ("differs" if options.random else "unknown") in line]
        if result == "FAIL" and leaks and "time-out" not in text:
            simulation.show(leaks, 5)
            if options.random:
                return True, "with the clamps open, random region values reach the always-on side as they must"
            return True, "with the clamps open, unknowns reach the always-on side as they must"
        simulation.show(errors)
        return False, "with the clamps open the testbench did not report the region's values on the always-on side"
    if result == "PASS" and code == 0 and not errors:
        if options.random:
            return True, "every always-on register and block output equals the twin's with random region outputs"
        return True, "no unknown at any always-on register or block output with VDD_SW off"
    simulation.show(errors)
    return False, f"testbench result {result}, simulator exit code {code}"


if __name__ == "__main__":
    simulation.main(check)

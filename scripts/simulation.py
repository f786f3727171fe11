"""Shared steps of the project's own simulation checks: file lists, cell models, the run and its verdict."""

import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

import netlist

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32", "fakeram7_64x256"]
REGION = "u_spill_refill."
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


class CheckFailed(Exception):
    pass


def kit_models():
    """The kit's behavioural cell models; they exist for the RVT cells alone."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailed("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(files) < 5:
        raise CheckFailed(f"kit cell models missing in {folder}")
    return files


def macro_models():
    files = [OWN / "sram_model.sv"]
    files += [OWN / f"{macro}.sv" for macro in MACROS]
    return files


# the own checks' benches and models; the Makefile names the copy with the change applied
OWN = Path(os.environ.get("SQ_OWN_DIR", ROOT / "tests" / "own"))
if not OWN.is_absolute():
    OWN = ROOT / OWN


def rtl_sources():
    # the design's RTL; the Makefile names the copy with the change applied
    rtl = Path(os.environ.get("SQ_RTL_DIR", ROOT / "rtl"))
    if not rtl.is_absolute():
        rtl = ROOT / rtl
    packages = sorted(rtl.glob("*_pkg.sv"))
    # the macro model in rtl/ gives way to the one in tests/own, which can also plant a fault
    others = sorted(path for path in rtl.glob("*.sv")
                    if path not in packages and path.stem not in MACROS)
    return packages + others


def cell_library(design, folder):
    """Pin directions of every cell of a netlist, and a file of models for the cells the kit has none for.

    LVT and SLVT cells wrap their RVT twin, and physical cells without pins are empty.
    """
    models = netlist.read_models(kit_models())
    lines = []
    for cell in sorted(set(instance.cell for instance in design.instances)):
        if cell in models or cell in MACROS:
            continue
        rvt = re.sub(r"_(L|SL)$", "_R", cell)
        if rvt != cell and rvt in models:
            model = models[rvt]
            lines.append(f"module {cell} ({', '.join(model.order)});")
            for port in model.order:
                width = model.width[port]
                span = f"[{width - 1}:0] " if width > 1 else ""
                lines.append(f"  {model.direction[port]} {span}{port};")
            connections = ", ".join(f".{port}({port})" for port in model.order)
            lines.append(f"  {rvt} u_cell ({connections});")
            lines.append("endmodule")
            lines.append("")
            models[cell] = model
        elif all(not instance.pins for instance in design.instances if instance.cell == cell):
            lines.append(f"module {cell};")
            lines.append("endmodule")
            lines.append("")
            models[cell] = netlist.Module(cell)
        else:
            raise CheckFailed(f"no simulation model for cell {cell}")
    for macro in MACROS:
        model = netlist.Module(macro)
        model.order = ["rd_out", "addr_in", "we_in", "wd_in", "clk", "ce_in"]
        model.direction = {port: "input" for port in model.order}
        model.direction["rd_out"] = "output"
        models[macro] = model
    path = folder / "cell_flavours.v"
    path.write_text("\n".join(lines))
    return models, path


def load_netlist(path):
    if not Path(path).is_file():
        raise CheckFailed(f"netlist {path} not found")
    design = netlist.Netlist(path)
    if design.name != "dakara_sq":
        raise CheckFailed(f"{path}: top module is {design.name}, not dakara_sq")
    return design


def pin_reference(instance, pin):
    """A cell pin, as named from inside the top."""
    name = instance.name
    if name.startswith("\\"):
        name += " "
    return f"{name}.{pin}"


def write_file_list(folder, sources, plusargs=()):
    path = folder / "files.f"
    lines = [f"+incdir+{folder}"]
    lines += [str(source) for source in sources]
    lines += list(plusargs)
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(command, file_list, log, timeout):
    """Run the simulator; the command takes the file list as its last word."""
    words = shlex.split(command) + [str(file_list)]
    started = time.time()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(words, stdout=stream, stderr=subprocess.STDOUT, cwd=file_list.parent,
                                       start_new_session=True)
        except OSError as error:
            raise CheckFailed(f"simulator could not start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"simulation ran past {timeout} s, see {log}")
    print(f"simulation took {time.time() - started:.0f} s, exit code {code}, log {log}")
    return code


def testbench_result(log):
    """The testbench's last RESULT line, and its error lines."""
    text = Path(log).read_text(errors="replace")
    results = re.findall(r"^RESULT (PASS|FAIL)\s*$", text, re.M)
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    return (results[-1] if results else None), errors, text


def show(lines, limit=20):
    for line in lines[:limit]:
        print(f"  {line}")
    if len(lines) > limit:
        print(f"  ... {len(lines) - limit} more")


def finish(passed, message):
    print(message)
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


def main(check):
    """Runs a check, so that any fault of the check itself also ends as FAIL."""
    try:
        passed, message = check()
    except CheckFailed as error:
        passed, message = False, str(error)
    except SystemExit as error:
        passed, message = False, f"check stopped with exit code {error.code}"
    except Exception as error:
        passed, message = False, f"check stopped: {type(error).__name__}: {error}"
    finish(passed, message)


def work_folder(path):
    folder = Path(path).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("files.f", "design_hooks.svh", "cell_flavours.v", "simulation.log"):
        (folder / stale).unlink(missing_ok=True)
    return folder


def read_json(path):
    with open(path) as stream:
        return json.load(stream)

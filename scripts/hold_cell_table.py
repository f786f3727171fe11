#!/usr/bin/env python3
"""Delay, area and leakage of the kit's hold and buffer cells, from its Liberty.

usage: hold_cell_table.py LIBERTY_DIR [SLEW_PS LOAD_FF]

For each of HB1xp67 to HB4xp67, BUFx2 and BUFx4 (RVT) at the FF and SS corners it prints the area,
the largest leakage state, the input capacitance and the mean of the rise and fall delays from A
to Y at the given input slew and load (20 ps and 1.0 fF by default), interpolated in the
cell's tables, with the delay per um2. A cell, table or value that cannot be read stops the
script with exit 1.
"""
import bisect
import gzip
import pathlib
import re
import sys

CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx4"]
CORNERS = ["FF", "SS"]


def fail(message):
    print(f"hold_cell_table: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",") if value.strip()]


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, index, (value - low) / (high - low)


def lookup(body, kind, slew, load):
    match = re.search(kind + r"\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*"
                      r"index_2\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*values\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        fail(f"no {kind} table")
    slews, loads = numbers(match.group(1)), numbers(match.group(2))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        fail(f"{kind} table of unexpected shape")
    i0, i1, fs = interpolate(slews, slew)
    j0, j1, fl = interpolate(loads, load)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fl
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fl
    return low + (high - low) * fs


def cell_body(text, name):
    start = re.search(r"\n\s*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not start:
        fail(f"no cell {name}")
    following = re.search(r"\n\s*cell\s*\(", text[start.end():])
    return text[start.start(): start.end() + (following.start() if following else len(text))]


def main(argv):
    if len(argv) not in (2, 4):
        fail("usage: hold_cell_table.py LIBERTY_DIR [SLEW_PS LOAD_FF]")
    folder = pathlib.Path(argv[1])
    slew, load = (float(argv[2]), float(argv[3])) if len(argv) == 4 else (20.0, 1.0)
    print(f"cell       corner  area (um2)  leakage (pW)  input (fF)  delay (ps)  ps per um2"
          f"   (input slew {slew:g} ps, load {load:g} fF)")
    for corner in CORNERS:
        files = sorted(folder.glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
        if len(files) != 1:
            fail(f"expected one INVBUF RVT {corner} library in {folder}, found {len(files)}")
        opener = gzip.open if files[0].suffix == ".gz" else open
        with opener(files[0], "rt") as handle:
            text = handle.read()
        for cell in CELLS:
            body = cell_body(text, f"{cell}_ASAP7_75t_R")
            area = float(re.search(r"\barea\s*:\s*([\d.]+)", body).group(1))
            leakage = max(float(value) for value in re.findall(
                r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)", body))
            pin_a = re.search(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{.*?\bcapacitance\s*:\s*([\d.]+)", body, re.S)
            if not pin_a:
                fail(f"no input capacitance of {cell}")
            delay = (lookup(body, "cell_rise", slew, load) + lookup(body, "cell_fall", slew, load)) / 2
            print(f"{cell:10} {corner:6}  {area:10.4f}  {leakage:12.1f}  {float(pin_a.group(1)):10.3f}"
                  f"  {delay:10.1f}  {delay / area:10.0f}")


if __name__ == "__main__":
    main(sys.argv)

#!/usr/bin/env python3
"""Compare the port slacks of the flat routed design with those of its Liberty models.

Reads the reports that flow/views/port_paths.tcl writes (one line a port: name, setup slack, hold
slack, in ps, or 'none' where no path is constrained), for each corner the flat and the model side,
and prints per interface the worst slack of each side and the largest difference. Exits 1 when a
port is missing on one side, is timed on one side only, or differs by more than the tolerance.
"""

import argparse
import re
import sys
from pathlib import Path

INTERFACES = [
    ("ingress", r"in_(valid|qid|data|ready)"),
    ("egress", r"out_(valid|qid|data|ready|qready)"),
    ("AXI", r"axi_"),
    ("pass-through", r"pt_(in|out)"),
    ("power handshake", r"pwr_"),
    ("JTAG", r"jtag_"),
    ("scan and test", r"(scan_in|scan_out|scan_en|test_mode)"),
    ("reset", r"rst_n$"),
]


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return None


def read_report(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        port = fields[0]
        values = []
        for field in fields[1:]:
            if field == "none":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        slacks[port] = values
    if not slacks:
        raise SystemExit(f"{path}: no port")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with flat_CORNER.rpt and model_CORNER.rpt")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference allowed, ps")
    parser.add_argument("--except", dest="excepted", nargs="*", default=[],
                        help="ports whose difference is reported but not held to the tolerance")
    arguments = parser.parse_args()

    faults = []
    notes = []
    print(f"{'interface':16} {'corner':6} {'ports':>5} {'flat setup':>10} {'model setup':>11} "
          f"{'flat hold':>10} {'model hold':>10} {'largest difference':>24}")
    for corner in arguments.corners:
        flat = read_report(Path(arguments.folder) / f"flat_{corner}.rpt")
        model = read_report(Path(arguments.folder) / f"model_{corner}.rpt")
        for port in sorted(set(flat) ^ set(model)):
            faults.append(f"{corner}: {port} is only in the {'flat' if port in flat else 'model'} report")
        groups = {}
        for port in sorted(set(flat) & set(model)):
            interface = interface_of(port)
            if interface is None:
                faults.append(f"{corner}: {port} belongs to no interface")
                continue
            groups.setdefault(interface, []).append(port)
        for interface, _ in INTERFACES:
            ports = groups.get(interface, [])
            if not ports:
                faults.append(f"{corner}: no port of interface {interface}")
                continue
            worst = {("flat", 0): None, ("model", 0): None, ("flat", 1): None, ("model", 1): None}
            largest = (0.0, "")
            for port in ports:
                for kind in (0, 1):
                    a = flat[port][kind]
                    b = model[port][kind]
                    if (a is None) != (b is None):
                        faults.append(f"{corner}: {port} {'setup' if kind == 0 else 'hold'} is timed on one side "
                                      f"only (flat {a}, model {b})")
                        continue
                    if a is None:
                        continue
                    for side, value in (("flat", a), ("model", b)):
                        if worst[(side, kind)] is None or value < worst[(side, kind)]:
                            worst[(side, kind)] = value
                    if abs(a - b) > abs(largest[0]):
                        largest = (b - a, f"{port} {'setup' if kind == 0 else 'hold'}")
                    if port in arguments.excepted and abs(a - b) > arguments.tolerance:
                        notes.append(f"{corner}: {port} {'setup' if kind == 0 else 'hold'} {a} on the flat design, "
                                     f"{b} on the model (excepted)")
                    if abs(a - b) > arguments.tolerance and port not in arguments.excepted:
                        faults.append(f"{corner}: {port} {'setup' if kind == 0 else 'hold'} {a} on the flat design, "
                                      f"{b} on the model")

            def shown(value):
                return "none" if value is None else f"{value:.1f}"

            print(f"{interface:16} {corner:6} {len(ports):5} {shown(worst[('flat', 0)]):>10} "
                  f"{shown(worst[('model', 0)]):>11} {shown(worst[('flat', 1)]):>10} "
                  f"{shown(worst[('model', 1)]):>10} {largest[0]:+7.1f} {largest[1]:>16}")
    for note in notes:
        print(note)
    for fault in faults[:40]:
        print(fault)
    if faults:
        print(f"{len(faults)} differences beyond {arguments.tolerance} ps or unmatched ports")
        return 1
    print(f"every port agrees within {arguments.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Print the pin table of the block's LEF abstract as RST, after checking its pins against the DEF."""

import argparse
import re
import sys

INTERFACES = [
    (r"clk$", "clock"),
    (r"rst_n$", "reset"),
    (r"in_", "ingress"),
    (r"out_", "egress"),
    (r"axi_", "AXI"),
    (r"pwr_", "power handshake"),
    (r"pt_", "pass-through"),
    (r"jtag_", "JTAG"),
    (r"(test_mode|scan_)", "test"),
    (r"(VDD|VDD_SW|VSS)$", "supply"),
]


def interface(name):
    for pattern, label in INTERFACES:
        if re.match(pattern, name):
            return label
    raise ValueError("no interface for pin %s" % name)


def natural(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        pins[name] = (direction, shapes)
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    pins = {}
    dbu = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("PINS "):
                break
        block = []
        for line in stream:
            if line.startswith("END PINS"):
                break
            block.append(line)
    for statement in "".join(block).split(";"):
        name = re.search(r"^\s*- (\S+)", statement)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement).group(1)
        shapes = []
        for port in statement.split("+ PORT")[1:]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if placed.group(3) != "N":
                raise ValueError("pin %s is placed in orientation %s" % (name.group(1), placed.group(3)))
            x, y = int(placed.group(1)), int(placed.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            rect = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
            shapes.append((layer.group(1), tuple(round(value / dbu, 3) for value in rect)))
        pins[name.group(1)] = (direction, shapes)
    return pins


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    if y1 >= height:
        return "north"
    if y0 <= 0:
        return "south"
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("def_file", help="final DEF of the block")
    args = parser.parse_args()
    (width, height), lef_pins = read_lef(args.lef)
    def_pins = read_def(args.def_file)

    # signal pins of the abstract against the layout's
    faults = []
    signals = {name: pin for name, pin in lef_pins.items() if interface(name) != "supply"}
    for name in sorted(set(signals) | set(def_pins)):
        if name not in signals:
            faults.append("%s is in the DEF alone" % name)
        elif name not in def_pins:
            faults.append("%s is in the LEF alone" % name)
        elif sorted(signals[name][1]) != sorted(def_pins[name][1]):
            faults.append("%s lies at %s in the LEF and at %s in the DEF" % (name, signals[name][1], def_pins[name][1]))
        elif signals[name][0] != def_pins[name][0]:
            faults.append("%s is %s in the LEF and %s in the DEF" % (name, signals[name][0], def_pins[name][0]))
    for name in ("VDD", "VDD_SW", "VSS"):
        shapes = lef_pins.get(name, ("", []))[1]
        if not shapes or any(layer != "M9" for layer, _ in shapes):
            faults.append("supply pin %s has no shapes or some off M9" % name)

    # pass-through bit i leaves at the x where it enters
    bits = sorted(natural(name)[1] for name in signals if name.startswith("pt_in["))
    for bit in bits:
        entry = signals["pt_in[%d]" % bit][1][0][1]
        leave = signals.get("pt_out[%d]" % bit, ("", [("", (None,) * 4)]))[1][0][1]
        if (entry[0] + entry[2]) != (leave[0] + leave[2]):
            faults.append("pt_in[%d] and pt_out[%d] lie at different x" % (bit, bit))
    if faults:
        for fault in faults:
            print(fault, file=sys.stderr)
        print("%d faults in the abstract's pins" % len(faults), file=sys.stderr)
        return 1

    order = [label for _, label in INTERFACES]
    rows = []
    for name, (direction, shapes) in lef_pins.items():
        label = interface(name)
        base, bit = natural(name)
        if label == "pass-through":
            base = "pt"
        for layer, rect in shapes:
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            key = (order.index(label), base, bit, name, x, y)
            rows.append((key, [name, direction.lower(), edge(rect, width, height), layer,
                               "%.3f" % x, "%.3f" % y, label]))
    rows = [row for _, row in sorted(rows)]

    header = ["pin", "direction", "edge", "layer", "x (um)", "y (um)", "interface"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(".. generated by scripts/pin_table.py (make views) from the LEF abstract and the final DEF")
    print()
    print("dakara_sq pins")
    print("==============")
    print()
    print("Each row is one pin shape of the LEF abstract, at its centre, in um from the block's lower left")
    print("corner (%.3f x %.3f um). Pass-through bit i enters at the north edge and leaves at the south" % (width, height))
    print("edge at the same x, bit 0 westmost. Supply pins lie on M9 under the bump pads, on the top face.")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())

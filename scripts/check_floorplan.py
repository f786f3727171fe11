#!/usr/bin/env python3
"""Hold a placed Dakara-SQ layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

DIE = (356.40, 178.20)
UTILIZATION = 52.0
UTILIZATION_GROWTH = 8.0
ASPECT = 2.0
CHAINS = 16
SWITCHED_CHAINS = 2
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
AXI_LAYERS = ["M5", "M7"]
PASS_X = (2.0, 68.0)
BANK_CHANNEL = 14.0
MAP_CHANNEL = 14.0
JTAG_TOP = 30.0
MACRO_COUNTS = {
    "fakeram_256x128": 8,
    "fakeram_256x64": 1,
    "fakeram7_256x34": 1,
    "fakeram7_256x32": 1,
    "fakeram7_64x256": 2,
}
SETTINGS = {
    "SQ_DIE_WIDTH": "%.2f" % DIE[0],
    "SQ_DIE_HEIGHT": "%.2f" % DIE[1],
    "SQ_SCAN_CHAINS": "16",
    "SQ_SCAN_CHAINS_SW": "2",
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M7",
}
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
HIGH_HALF = re.compile(r"(^|[^a-z])(hi|high)([^a-z]|$)", re.IGNORECASE)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "+=":
            settings[name] = (settings.get(name, "") + " " + value).strip()
        elif operator != "?=" or name not in settings:
            settings[name] = value.strip()
    return settings


def read_lefs(platform):
    masters = {}
    files = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
    files += [os.path.join(platform, "lef", "%s.lef" % name) for name in MACRO_COUNTS]
    for path in files:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|REGIONS|GROUPS|BLOCKAGES|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    return found


class Layout:
    def __init__(self, path, masters):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            site, x, y, count, step = match.groups()
            x0 = int(x) / self.dbu
            self.rows.append((x0, int(y) / self.dbu, x0 + int(count) * int(step) / self.dbu, int(y) / self.dbu + 0.27))
        parts = sections(text)
        self.components = {}
        for statement in parts.get("COMPONENTS", []):
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                name, master = statement.split()[1:3]
                self.components[name] = (master, "UNPLACED", None, None, None)
        self.pins = {}
        for statement in parts.get("PINS", []):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = (layer.group(1) if layer else None,
                               int(place.group(1)) / self.dbu if place else None,
                               int(place.group(2)) / self.dbu if place else None)
        self.regions = {}
        for statement in parts.get("REGIONS", []):
            numbers = [int(value) / self.dbu for value in re.findall(r"-?\d+", statement.split(None, 2)[2].split("+")[0])]
            self.regions[statement.split()[1]] = numbers[:4]
        self.groups = {}
        for statement in parts.get("GROUPS", []):
            words = statement.split()
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(word)
            self.groups[words[1]] = set(members)
        self.group_of = {}
        for group, members in self.groups.items():
            for member in members:
                self.group_of[member] = group
        self.nets = {}
        self.net_of = {}
        for statement in parts.get("NETS", []):
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.nets[name] = connections
            for connection in connections:
                self.net_of[connection] = name
        self.special_layers = defaultdict(set)
        for statement in parts.get("SPECIALNETS", []):
            name = statement.split()[1]
            self.special_layers[name].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        self.routed_layers = set()
        for statement in parts.get("NETS", []):
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        self.masters = masters

    def size(self, name):
        return self.masters[self.components[name][0]]["size"]

    def box(self, name):
        master, status, x, y, orient = self.components[name]
        width, height = self.size(name)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def centre(self, name):
        box = self.box(name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def is_output(self, component, pin):
        if component == "PIN":
            return False
        return pin in self.masters[self.components[component][0]]["outputs"]

    def driver(self, net):
        for component, pin in self.nets.get(net, []):
            if component == "PIN":
                if self.pins.get(pin) is not None and not pin.startswith(("out_", "axi_a", "axi_w", "axi_b", "axi_r")):
                    return ("PIN", pin)
            elif self.is_output(component, pin):
                return (component, pin)
        return None


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if not ok:
            self.faults += 1


def inside(point, box, margin=0.0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def check_settings(settings, report):
    for name, value in SETTINGS.items():
        report.check(settings.get(name) == value, "setting %s = %s (flow has %s)" % (name, value, settings.get(name)))
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        layers = settings.get(name, "").split()
        report.check(bool(layers) and all(layer in SIGNAL_LAYERS for layer in layers),
                     "setting %s on signal layers (flow has %s)" % (name, " ".join(layers)))


def check_outline(layout, report):
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    aspect = die_width / die_height
    report.check(abs(die_width - DIE[0]) < 0.005 and abs(die_height - DIE[1]) < 0.005,
                 "die %.2f x %.2f um, the frozen outline %.2f x %.2f um" % (die_width, die_height, DIE[0], DIE[1]))
    report.check(abs(aspect - ASPECT) < 0.03, "die %.1f x %.1f um, aspect %.3f (target %.1f)" % (die_width, die_height, aspect, ASPECT))
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, status, x, y, orient) in layout.components.items():
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        width, height = layout.masters[master]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
    report.check(UTILIZATION - 1.0 <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
                 "utilization %.1f%% of a %.1f x %.1f um core (outline sized at %.0f%%, growth to %.0f%% allowed)"
                 % (utilization, core[2] - core[0], core[3] - core[1], UTILIZATION, UTILIZATION + UTILIZATION_GROWTH))
    return core


def macros_of(layout, master):
    return sorted(name for name, item in layout.components.items() if item[0] == master)


def check_macros(layout, core, report):
    for master, count in MACRO_COUNTS.items():
        found = macros_of(layout, master)
        report.check(len(found) == count, "%d %s macros (found %d)" % (count, master, len(found)))
        for name in found:
            report.check(layout.components[name][1] in ("FIXED", "FIRM"), "%s is fixed" % name)
    banks = defaultdict(list)
    for name in macros_of(layout, "fakeram_256x128"):
        match = re.search(r"bank[^0-9]*([0-3])", name)
        if match:
            banks[int(match.group(1))].append(name)
    previous = None
    for bank in range(4):
        pair = sorted(banks.get(bank, []), key=lambda name: bool(HIGH_HALF.search(name)))
        if len(pair) != 2:
            report.check(False, "bank %d has two macros" % bank)
            continue
        low, high = (layout.box(name) for name in pair)
        report.check(layout.components[pair[0]][4] == "N" and layout.components[pair[1]][4] == "FN",
                     "bank %d: low half R0 west, high half MY east, pins facing out" % bank)
        report.check(abs(low[2] - high[0]) < 0.01, "bank %d: halves side by side" % bank)
        report.check(core[3] - max(low[3], high[3]) < 0.28, "bank %d flush with the north core edge" % bank)
        if previous is not None:
            gap = low[0] - previous
            report.check(abs(gap - BANK_CHANNEL) < 0.5, "channel west of bank %d is %.2f um (%.0f um)" % (bank, gap, BANK_CHANNEL))
        previous = high[2]
    tags = macros_of(layout, "fakeram7_256x34")
    entries = macros_of(layout, "fakeram_256x64")
    if tags and entries:
        tag_box, entry_box = layout.box(tags[0]), layout.box(entries[0])
        report.check(layout.components[tags[0]][4] == "FN" and layout.components[entries[0]][4] == "N",
                     "map tags MY and entries R0, facing each other")
        gap = entry_box[0] - tag_box[2]
        report.check(abs(gap - MAP_CHANNEL) < 0.5, "map channel %.2f um (%.0f um)" % (gap, MAP_CHANNEL))
        report.check(tag_box[0] > layout.die[2] * 0.75 and tag_box[1] - core[1] < 0.28, "map macros in the south-east corner")
    region = layout.regions.get("sw_region")
    report.check(region is not None, "switched region fenced")
    buffers = macros_of(layout, "fakeram7_64x256")
    if region and len(buffers) == 2:
        staging = [name for name in buffers if "stag" in name]
        reorder = [name for name in buffers if "reord" in name]
        if staging and reorder:
            report.check(layout.components[staging[0]][4] == "FN" and layout.components[reorder[0]][4] == "N",
                         "staging buffer MY (pins east), reorder buffer R0 (pins west)")
            report.check(layout.box(staging[0])[0] < layout.box(reorder[0])[0], "staging buffer west of the reorder buffer")
        for name in buffers:
            box = layout.box(name)
            report.check(inside((box[0], box[1]), region, 0.01) and inside((box[2], box[3]), region, 0.01),
                         "%s inside the switched region" % name)
            report.check(box[1] - core[1] < 0.28, "%s against the south core edge" % name)
        report.check(region[1] <= core[1] + 0.01, "switched region against the south edge")


def check_keepouts(layout, settings, report):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macros = [name for name, item in layout.components.items() if layout.masters[item[0]]["class"].startswith("BLOCK")]
    crowded = 0
    for row in layout.rows:
        for name in macros:
            box = layout.box(name)
            if row[0] < box[2] + halo_x - 0.01 and box[0] - halo_x + 0.01 < row[2] and row[1] < box[3] + halo_y - 0.01 and box[1] - halo_y + 0.01 < row[3]:
                crowded += 1
    report.check(crowded == 0, "no row within the macro halos (%.2f x %.2f um): %d found" % (halo_x, halo_y, crowded))
    on_macros = 0
    legal = True
    for name, item in layout.components.items():
        if item[2] is None or name in macros:
            continue
        if item[1] == "PLACED" and abs(round(item[2] / 0.054) * 0.054 - item[2]) > 0.001:
            legal = False
        centre = layout.centre(name)
        if any(inside(centre, layout.box(macro)) for macro in macros):
            on_macros += 1
    # global placement may leave cells over a macro, which the legalizer moves into the rows
    if legal:
        report.check(on_macros == 0, "no cell on a macro: %d found" % on_macros)
    else:
        report.check(on_macros < 0.01 * len(layout.components),
                     "under 1%% of cells over a macro before legalization: %d found" % on_macros)
    region = layout.regions.get("sw_region")
    band = layout.regions.get("clamp_band")
    if not region or not band:
        report.check(False, "switched region and clamp band fenced")
        return
    report.check(abs(band[1] - region[3]) < 0.01 and band[0] <= region[0] + 0.01 and band[2] >= region[2] - 0.01,
                 "clamp band along the switched region's north boundary")
    switched = layout.groups.get("sw_region", set())
    members = [name for name in layout.components if re.match(r"^u_spill_refill[.]", name)]
    report.check(all(name in switched for name in members), "every cell of u_spill_refill in the switched group")
    clamps = [name for name in layout.components if re.match(r"^u_iso[.]", name)]
    report.check(all(layout.group_of.get(name) == "clamp_band" for name in clamps), "every cell of u_iso in the clamp band group")
    strays = []
    for name, item in layout.components.items():
        if item[2] is None or name in macros:
            continue
        group = layout.group_of.get(name)
        centre = layout.centre(name)
        if group == "sw_region" and not inside(centre, region):
            strays.append(name + " (outside its region)")
        elif group == "clamp_band" and not inside(centre, band):
            strays.append(name + " (outside the clamp band)")
        elif group is None and layout.masters[item[0]]["class"] == "CORE" and (inside(centre, region) or inside(centre, band)):
            strays.append(name + " (always-on cell in a fence)")
    report.check(not strays, "cells keep to their fences: %d strays %s" % (len(strays), " ".join(strays[:5])))


def check_pins(layout, report):
    left, bottom, right, top = layout.die
    region = layout.regions.get("sw_region", [0, 0, 0, 0])
    banks = [layout.box(name) for name in macros_of(layout, "fakeram_256x128")]
    bank_east = max(box[2] for box in banks) if banks else 0.0
    unplaced = [name for name, pin in layout.pins.items() if pin[1] is None]
    report.check(not unplaced, "every pin placed: %d unplaced" % len(unplaced))
    off_layers = [name for name, pin in layout.pins.items() if pin[0] not in SIGNAL_LAYERS]
    report.check(not off_layers, "every pin on M1 to M7: %s" % " ".join(off_layers[:5]))

    def side(name):
        layer, x, y = layout.pins[name]
        if x is None:
            return None
        return min((("west", x - left), ("east", right - x), ("south", y - bottom), ("north", top - y)), key=lambda item: item[1])[0]

    rules = [
        (r"^(in_valid|in_ready|in_qid|in_data)", "west", None),
        (r"^(out_valid|out_ready|out_qid|out_data|out_qready)", "east", None),
        (r"^axi_", "south", (region[0], region[2])),
        (r"^scan_(in|out)\[(%s)\]$" % "|".join(str(chain) for chain in range(CHAINS - SWITCHED_CHAINS, CHAINS)), "south", (region[0], region[2])),
        (r"^pwr_", "south", (PASS_X[1], region[0])),
        (r"^jtag_", "west", None),
        (r"^(test_mode|scan_en)$", "north", (bank_east, right)),
        (r"^scan_(in|out)\[(%s)\]$" % "|".join(str(chain) for chain in range(CHAINS - SWITCHED_CHAINS)), "north", (bank_east, right)),
        (r"^pt_in\[", "north", PASS_X),
        (r"^pt_out\[", "south", PASS_X),
        (r"^(clk|rst_n)$", "north", None),
    ]
    for pattern, wanted, span in rules:
        names = [name for name in layout.pins if re.match(pattern, name)]
        wrong = []
        for name in names:
            layer, x, y = layout.pins[name]
            if side(name) != wanted or (span and not span[0] - 0.01 <= x <= span[1] + 0.01):
                wrong.append(name)
        where = wanted if not span else "%s, x %.1f to %.1f" % (wanted, span[0], span[1])
        report.check(names and not wrong, "%s pins (%d) on the %s edge %s" % (pattern, len(names), where, " ".join(wrong[:4])))
    jtag = [layout.pins[name][2] for name in layout.pins if name.startswith("jtag_")]
    report.check(jtag and max(jtag) < JTAG_TOP, "JTAG pins low on the west edge (below %.0f um)" % JTAG_TOP)
    axi = [name for name in layout.pins if name.startswith("axi_") and layout.pins[name][0] not in AXI_LAYERS]
    report.check(not axi, "AXI pins on M5 and M7: %s" % " ".join(axi[:4]))
    bits = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name in layout.pins if name.startswith("pt_in["))
    misaligned = [bit for bit in bits if layout.pins["pt_in[%d]" % bit][1] != layout.pins.get("pt_out[%d]" % bit, (None, None))[1]]
    report.check(bits and not misaligned, "pass-through bit i at the same x on both edges: %d off" % len(misaligned))
    xs = [layout.pins["pt_in[%d]" % bit][1] for bit in bits]
    report.check(all(a < b for a, b in zip(xs, xs[1:])), "pass-through bit 0 westmost, rising eastward")
    pairs = defaultdict(list)
    for name in macros_of(layout, "fakeram_256x128"):
        match = re.search(r"bank[^0-9]*([0-3])", name)
        if match:
            pairs[int(match.group(1))].append(layout.box(name))
    if 1 in pairs and 2 in pairs:
        channel = (max(box[2] for box in pairs[1]), min(box[0] for box in pairs[2]))
        for name in ("clk", "rst_n"):
            x = layout.pins.get(name, (None, None))[1]
            report.check(x is not None and channel[0] <= x <= channel[1],
                         "%s over the channel between banks 1 and 2 (x %.1f to %.1f)" % (name, channel[0], channel[1]))


def follow(layout, net, through):
    """Pins reached from a net through buffers, inverters and the cells named by through."""
    seen = set()
    reached = []
    work = [net]
    while work:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in layout.nets.get(current, []):
            if component == "PIN":
                reached.append(("PIN", pin))
                continue
            master = layout.components[component][0]
            if layout.is_output(component, pin):
                continue
            if BUFFER.match(master) or through(component):
                for output in layout.masters[master]["outputs"]:
                    next_net = layout.net_of.get((component, output))
                    if next_net:
                        work.append(next_net)
            else:
                reached.append((component, pin))
    return reached


def clock_root(layout, component):
    net = layout.net_of.get((component, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = layout.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = layout.components[driver[0]][0]
        source = "CLK" if master.startswith("ICG") else "A"
        net = layout.net_of.get((driver[0], source))
    return None


def first_sync_stage(layout, component):
    net = layout.net_of.get((component, "D"))
    for _ in range(16):
        if net is None:
            return False
        driver = layout.driver(net)
        if driver is None:
            return False
        if driver[0] == "PIN":
            return driver[1].startswith("jtag_")
        master = layout.components[driver[0]][0]
        if BUFFER.match(master):
            net = layout.net_of.get((driver[0], "A"))
            continue
        if re.match(r"^(DFF|SDF)", master):
            return clock_root(layout, driver[0]) != clock_root(layout, component)
        return False
    return False


def check_chains(layout, report):
    flops = {name for name, item in layout.components.items() if item[0].startswith("SDFH")}
    switched = layout.groups.get("sw_region", set())
    on_chain = set()
    lengths = {"always-on": [], "switched": []}
    for chain in range(CHAINS):
        domain = "switched" if chain >= CHAINS - SWITCHED_CHAINS else "always-on"
        start = layout.net_of.get(("PIN", "scan_in[%d]" % chain))
        order = []
        net = start
        fault = None
        while net is not None and fault is None:
            reached = follow(layout, net, lambda name: name.startswith("u_iso.scan_clamp_"))
            scan_inputs = [component for component, pin in reached if pin == "SI" and component in flops]
            outputs = [pin for component, pin in reached if component == "PIN" and pin == "scan_out[%d]" % chain]
            if len(scan_inputs) == 1 and not outputs:
                flop = scan_inputs[0]
                if flop in on_chain:
                    fault = "%s is on two chains" % flop
                    break
                order.append(flop)
                on_chain.add(flop)
                net = layout.net_of.get((flop, "QN"))
            elif outputs and not scan_inputs:
                break
            else:
                fault = "chain forks or stops after %d registers" % len(order)
        if start is None:
            fault = "scan_in[%d] drives nothing" % chain
        if fault is None and not order:
            fault = "empty"
        report.check(fault is None, "chain %d: %d registers from scan_in[%d] to scan_out[%d] %s"
                     % (chain, len(order), chain, chain, fault or ""))
        if not order:
            continue
        crossing = [name for name in order if (name in switched) != (domain == "switched")]
        report.check(not crossing, "chain %d stays in the %s domain: %d registers outside" % (chain, domain, len(crossing)))
        report.check(not first_sync_stage(layout, order[-1]), "chain %d does not end on a synchronizer's first stage" % chain)
        if domain == "switched":
            tail = layout.net_of.get((order[-1], "QN"))
            clamped = any(component.startswith("u_iso.scan_clamp_") for component, pin in layout.nets.get(tail, []))
            report.check(clamped, "chain %d leaves the region through a clamp" % chain)
        lengths[domain].append(len(order))
    for domain, values in lengths.items():
        if values:
            report.check(max(values) - min(values) <= 1, "%s chain lengths balanced: %d to %d" % (domain, min(values), max(values)))
    missing = flops - on_chain
    report.check(not missing, "every scan flop on a chain: %d off %s" % (len(missing), " ".join(sorted(missing)[:3])))
    plain = [name for name, item in layout.components.items() if re.match(r"^DFF", item[0]) and not re.match(r"^u_(tap|rst)[.]", name)]
    report.check(not plain, "every register but the TAP's and the reset synchronizer's is a scan flop: %d plain" % len(plain))


def check_layers(layout, report):
    signal_top = [layer for layer in layout.routed_layers if layer not in SIGNAL_LAYERS]
    report.check(not signal_top, "signal wiring on M1 to M7 only: %s" % " ".join(sorted(signal_top)))
    for net, layers in layout.special_layers.items():
        report.check(net in ("VDD", "VDD_SW", "VSS"), "special net %s is a supply" % net)
    top = set()
    for net in ("VDD", "VDD_SW", "VSS"):
        top |= layout.special_layers.get(net, set())
    report.check({"M8", "M9"} <= top, "M8 and M9 meshes carry the supplies")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed layout (DEF), or the layout folder that holds placed.def")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()
    if os.path.isdir(args.def_file):
        args.def_file = os.path.join(args.def_file, "placed.def")
    if not os.path.exists(args.def_file):
        print("FAIL  no layout at %s" % args.def_file)
        return 1
    report = Report()
    settings = read_settings(args.config)
    layout = Layout(args.def_file, read_lefs(args.platform))
    check_settings(settings, report)
    core = check_outline(layout, report)
    check_macros(layout, core, report)
    check_keepouts(layout, settings, report)
    check_pins(layout, report)
    check_chains(layout, report)
    check_layers(layout, report)
    print("%d failed" % report.faults)
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())

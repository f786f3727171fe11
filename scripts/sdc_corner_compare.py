#!/usr/bin/env python3
"""Compare the slack reports of a mode's original constraints and of its written copy.

flow/views/slack.tcl writes one report a session, headed by section lines such as
'AXI outputs, max, slow' and 'design, min, fast', each holding path groups ('min_delay/hold group
clk') with endpoint lines that end in a slack and (MET) or (VIOLATED). This script reads the pairs
MODE_CORNER_original.rpt and MODE_CORNER_written.rpt in a folder and prints, for each section and
group, the worst slack from each file and their difference. With --tolerance it exits 1 when a
difference exceeds it; a report without sections, or an endpoint line it cannot read, stops it.
"""

import argparse
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(.+), (max|min), (\w+)$")
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S+)$")
ENDPOINT = re.compile(r"^\S.*\s(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def read_report(path):
    worst = {}
    section = None
    group = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.rstrip()
        match = SECTION.match(line)
        if match and not line.startswith(" "):
            section = match.group(0)
            group = None
            continue
        match = GROUP.match(line)
        if match:
            group = match.group(2)
            continue
        if line.endswith("(MET)") or line.endswith("(VIOLATED)"):
            match = ENDPOINT.match(line)
            if not match or section is None or group is None:
                raise SystemExit(f"{path}:{number}: cannot read '{line}'")
            key = (section, group)
            slack = float(match.group(1))
            worst[key] = min(worst.get(key, slack), slack)
    if not worst:
        raise SystemExit(f"{path}: no section with a slack")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--tolerance", type=float, default=None, help="largest difference allowed, ps")
    parser.add_argument("--all", action="store_true", help="print every section, not only those that differ")
    arguments = parser.parse_args()

    pairs = sorted(Path(arguments.folder).glob("*_original.rpt"))
    if not pairs:
        raise SystemExit(f"{arguments.folder}: no report")
    exceeded = 0
    for original_path in pairs:
        stem = original_path.name[: -len("_original.rpt")]
        written_path = original_path.with_name(f"{stem}_written.rpt")
        if not written_path.exists():
            raise SystemExit(f"{written_path}: missing")
        original = read_report(original_path)
        written = read_report(written_path)
        if set(original) != set(written):
            missing = sorted(set(original) ^ set(written))
            raise SystemExit(f"{stem}: sections differ, such as {missing[0]}")
        largest_design = max(abs(written[key] - original[key]) for key in original if key[0].startswith("design,"))
        largest_ports = max((abs(written[key] - original[key]) for key in original
                             if not key[0].startswith("design,")), default=0.0)
        print(f"{stem}: {len(original)} sections, largest difference {largest_ports:.3f} ps at ports, "
              f"{largest_design:.3f} ps in the design sections")
        for key in sorted(original):
            difference = written[key] - original[key]
            if arguments.all or abs(difference) >= 0.0005:
                print(f"  {key[0]:40} {key[1]:10} original {original[key]:10.3f}  copy {written[key]:10.3f}  "
                      f"{difference:+8.3f}")
            if arguments.tolerance is not None and abs(difference) > arguments.tolerance:
                exceeded += 1
    if arguments.tolerance is not None:
        if exceeded:
            print(f"{exceeded} sections differ by more than {arguments.tolerance} ps")
            return 1
        print(f"every section agrees within {arguments.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

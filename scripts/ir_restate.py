#!/usr/bin/env python3
"""Restate the sign-off's static drop of each rail at 1.25 times the workload's power, against 3%."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VDD_SW", "VSS")
SCALE = 1.25
LIMIT = 3.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run that holds the ir check")
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print("cannot read %s: %s" % (args.report, error))
        return 2
    checks = report.get("checks", {})
    check = checks.get("ir") if isinstance(checks, dict) else None
    if not check or not check.get("items"):
        print("%s holds no ir check" % args.report)
        return 2

    # static drop with ideal sources is linear in the load current, so it scales with power
    failed = 0
    drops = {}
    for item in check["items"]:
        rail = item.get("name", "").removeprefix("drop/")
        if rail not in RAILS:
            continue
        match = re.match(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.*)$", item.get("text", ""))
        if not match:
            print("unparsed ir item: %s" % item)
            return 2
        drops[rail] = (float(match.group(1)), float(match.group(2)), match.group(3))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        print("no drop reported for %s" % ", ".join(missing))
        return 2

    print("%-8s %10s %10s %12s  %s" % ("rail", "workload", "x1.25", "x1.25 mV", "worst at"))
    for rail in RAILS:
        percent, millivolts, where = drops[rail]
        scaled = percent * SCALE
        verdict = "pass" if scaled <= LIMIT else "FAIL"
        failed += verdict == "FAIL"
        print("%-8s %9.2f%% %9.2f%% %12.1f  %s  %s" % (rail, percent, scaled, millivolts * SCALE, where, verdict))
    print("ir drop at %.2f times the workload's power against %.1f%%: %s" % (SCALE, LIMIT, "FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with sign-off's on one layout.

usage: correlate_timing.py FLOW_PREFIX SIGNOFF_TIMING_DIR [COUNT]

FLOW_PREFIX is the prefix of the flow's reports (PREFIX.slow.ends.rpt,
PREFIX.fast.hold_ends.rpt and so on), SIGNOFF_TIMING_DIR the timing folder of
a sign-off run (MODE/CORNER/sta.tsv below it).  The worst COUNT endpoints of
sign-off's functional mode are looked up in the flow's reports.
"""

import re
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
PORT_ROW = re.compile(r"^(\S+) \((input|output)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def flow_slacks(path):
    slacks = {}
    unread = 0
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("Endpoint", "Delay", "---", "Required", "max_delay", "min_delay")):
            continue
        found = ROW.match(line) or PORT_ROW.match(line)
        if not found:
            unread += 1
            continue
        pin = found.group(1)
        slack = float(found.group(found.lastindex - 1))
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if unread:
        raise SystemExit(f"correlate: {unread} lines of {path} not understood")
    if not slacks:
        raise SystemExit(f"correlate: no endpoint in {path}")
    return slacks


def signoff_slacks(path, side):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        pin = fields[5]
        slack = float(fields[4])
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise SystemExit(f"correlate: no {side} slack in {path}")
    return slacks


def compare(label, flow, signoff, count):
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    missing = [pin for pin, _ in worst if pin not in flow]
    if missing:
        raise SystemExit(f"correlate: {label}: {len(missing)} of sign-off's worst {count} endpoints are not in the "
                         f"flow's report (first: {missing[0]})")
    differences = [flow[pin] - slack for pin, slack in worst]
    largest = max(differences, key=abs)
    print(f"{label}: {len(worst)} endpoints, sign-off worst {worst[0][1]:+.3f} ns, flow worst "
          f"{min(flow[pin] for pin, _ in worst):+.3f} ns, flow minus sign-off mean {statistics.mean(differences):+.4f} ns, "
          f"largest {largest:+.4f} ns, most optimistic {max(differences):+.4f} ns")
    return differences


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    prefix, timing = sys.argv[1], Path(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 100
    for corner, name in CORNERS.items():
        tsv = timing / "func" / name / "sta.tsv"
        compare(f"setup {corner}", flow_slacks(f"{prefix}.{corner}.ends.rpt"), signoff_slacks(tsv, "max"), count)
        compare(f"hold {corner}", flow_slacks(f"{prefix}.{corner}.hold_ends.rpt"), signoff_slacks(tsv, "min"), count)


if __name__ == "__main__":
    main()

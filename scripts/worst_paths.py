#!/usr/bin/env python3
"""The worst setup and hold paths of a sign-off run, from its path reports.

Usage: scripts/worst_paths.py SIGNOFF_RUN_DIR [--count N]

Reads timing/MODE/CORNER/setup.rpt and hold.rpt of every mode and corner in
the run and prints the N worst paths of each kind (start, end, group, mode,
corner, slack). Sign-off's reports hold the five worst paths of each path
group, so the five worst of a kind over all groups are among them. Fails
when no report is found or a path in a report has no slack line.
"""
import argparse
import glob
import os
import re
import sys


def paths(report):
    text = open(report).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.lstrip().startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            sys.exit(f"FAIL: a path in {report} has no start, end, group or slack:\n{block[:400]}")
        found.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1).strip()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()

    for kind in ("setup", "hold"):
        reports = sorted(glob.glob(os.path.join(options.run, "timing", "*", "*", f"{kind}.rpt")))
        if not reports:
            sys.exit(f"FAIL: no {kind}.rpt under {options.run}/timing")
        rows = []
        for report in reports:
            corner = os.path.basename(os.path.dirname(report))
            mode = os.path.basename(os.path.dirname(os.path.dirname(report)))
            found = paths(report)
            if not found:
                sys.exit(f"FAIL: no path in {report}")
            rows += [(slack, start, end, group, mode, corner) for slack, start, end, group in found]
        # A path that two modes time alike (shift repeats func's hold) is one row.
        merged = {}
        for slack, start, end, group, mode, corner in rows:
            key = (slack, start, end, group, corner)
            merged.setdefault(key, []).append(mode)
        rows = sorted(merged.items(), key=lambda item: item[0][0])
        print(f"{kind}: {options.count} worst of {len(rows)} reported paths in {len(reports)} reports")
        for (slack, start, end, group, corner), modes in rows[:options.count]:
            print(f"  {slack * 1000:+7.1f} ps  {'+'.join(sorted(modes))}/{corner}  {group:10s}  {start} -> {end}")


if __name__ == "__main__":
    main()

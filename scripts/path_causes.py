#!/usr/bin/env python3
"""Failing setup paths by unit and by cause, from a report of scripts/path_causes.tcl."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
SUMMARY = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)")


def unit(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def is_output(pin, cell):
    port = pin.rsplit("/", 1)[-1]
    return port in OUTPUT_PINS or port.startswith("rd_out")


def parse(path):
    paths, current = [], None
    for text in open(path):
        if text.startswith("Startpoint:"):
            current = {"start": text.split()[1], "lines": [], "summary": {}}
            paths.append(current)
        elif text.startswith("Endpoint:") and current:
            current["end"] = text.split()[1]
        elif current is not None:
            match = LINE.match(text)
            if match:
                current["lines"].append((float(match[1]), float(match[2]), match[3], match[4]))
            elif "data arrival time" in text and "split" not in current:
                current["arrival"] = float(text.split()[0])
                current["split"] = len(current["lines"])
            elif "clock clk (rise edge)" in text or "clock aclk (rise edge)" in text:
                current.setdefault("edges", []).append(float(text.split()[1]))
            else:
                summary = SUMMARY.match(text)
                if summary:
                    current["summary"][summary[3]] = float(summary[1])
                elif "slack (" in text:
                    current["slack"] = float(text.split()[0])
    return [p for p in paths if "slack" in p and "split" in p]


def causes(path):
    launch, capture = path["lines"][:path["split"]], path["lines"][path["split"]:]
    start_clock_pin = None
    for index, (delay, time, pin, cell) in enumerate(launch):
        if not pin.startswith(path["start"] + "/") and pin != path["start"]:
            continue
        start_clock_pin = index
        break
    if start_clock_pin is None:
        start_clock_pin = 0
        launch_latency = 0.0
    else:
        launch_latency = launch[start_clock_pin][1] - path["edges"][0]
    cell = wire = 0.0
    for delay, time, pin, master in launch[start_clock_pin + 1:]:
        if pin.endswith("(in)") or master in ("in", "out"):
            wire += delay
        elif is_output(pin, master):
            cell += delay
        else:
            wire += delay
    capture_latency = (capture[-1][1] - path["edges"][-1]) if capture else 0.0
    crpr = path["summary"].get("clock reconvergence pessimism", 0.0)
    # Late launch and early capture carry the 5% derates; the difference to
    # the nominal clock skew, less the pessimism removed, is what OCV costs.
    ocv = launch_latency * 0.05 / 1.05 + capture_latency * 0.05 / 0.95 - crpr
    return {"cell": cell, "wire": wire, "launch": launch_latency, "capture": capture_latency,
            "skew": launch_latency / 1.05 - capture_latency / 0.95, "crpr": crpr, "ocv": ocv,
            "setup": -path["summary"].get("library setup time", 0.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()
    paths = parse(args.report)
    if not paths:
        sys.exit(f"FAIL: no paths read from {args.report}")
    for p in paths:
        p.update(causes(p))

    print(f"{len(paths)} endpoints, worst slack {min(p['slack'] for p in paths):.1f} ps, "
          f"total {sum(p['slack'] for p in paths):.1f} ps")
    # An endpoint's cause is the first of the clock paths' OCV, the wires and
    # the cells whose share of the path alone covers its miss.
    for p in paths:
        miss = -p["slack"]
        p["cause"] = "ocv" if p["ocv"] >= miss else "wire" if p["wire"] >= miss else "cell"
    print()
    print("misses that the clock paths' OCV alone covers: {}, that the wires alone cover (and OCV not): {}, "
          "that neither covers (cell delay): {}".format(*(sum(p["cause"] == cause for p in paths)
                                                          for cause in ("ocv", "wire", "cell"))))
    print()
    print("by endpoint unit (means in ps; skew is nominal launch less capture latency)")
    header = (f"{'unit':22s} {'ends':>5s} {'worst':>7s} {'cell':>7s} {'wire':>6s} {'launch':>7s} {'capture':>7s} "
              f"{'skew':>6s} {'ocv':>6s}  ocv/wire/cell")
    print(header)
    groups = defaultdict(list)
    for p in paths:
        groups[unit(p["end"])].append(p)
    for name, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        mean = lambda key: sum(p[key] for p in members) / len(members)
        print(f"{name:22s} {len(members):5d} {min(p['slack'] for p in members):7.1f} {mean('cell'):7.1f} "
              f"{mean('wire'):6.1f} {mean('launch'):7.1f} {mean('capture'):7.1f} {mean('skew'):6.1f} {mean('ocv'):6.1f}  "
              + "/".join(str(sum(p["cause"] == cause for p in members)) for cause in ("ocv", "wire", "cell")))
    print()
    print("by launch unit to endpoint unit")
    pairs = defaultdict(list)
    for p in paths:
        pairs[(unit(p["start"]), unit(p["end"]))].append(p["slack"])
    for (start, end), slacks in sorted(pairs.items(), key=lambda item: min(item[1])):
        print(f"  {start:22s} -> {end:22s} {len(slacks):5d} {min(slacks):7.1f}")
    print()
    print(f"worst {args.worst}")
    print(f"{'slack':>7s} {'cell':>6s} {'wire':>5s} {'launch':>6s} {'capture':>7s} {'ocv':>5s}  start -> end")
    for p in sorted(paths, key=lambda p: p["slack"])[:args.worst]:
        print(f"{p['slack']:7.1f} {p['cell']:6.1f} {p['wire']:5.1f} {p['launch']:6.1f} {p['capture']:7.1f} "
              f"{p['ocv']:5.1f}  {p['start']} -> {p['end']}")


if __name__ == "__main__":
    main()

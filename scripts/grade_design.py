#!/usr/bin/env python3
"""Design files of the speed grades, design-GRADE.json, made from design.json."""
import argparse
import json
import re
import sys


def grade_periods(sdc_path):
    text = open(sdc_path).read()
    match = re.search(r"^set clk_period \[dict get \{([^}]*)\} \$grade\]", text, re.M)
    if not match:
        sys.exit(f"grade_design: no grade table in {sdc_path}")
    fields = match[1].split()
    return {fields[index]: float(fields[index + 1]) for index in range(0, len(fields), 2)}


def grade_text(base, period_ps):
    design = json.loads(base)
    clock = design["clocks"][0]
    if clock["port"] != "clk":
        sys.exit("grade_design: the first clock of design.json is not clk")
    # The bench and the power workload run clk at the grade's period, and
    # sign-off holds the SDC's period to target_ns.
    clock["period_ns"] = round(period_ps / 1000.0, 4)
    clock["target_ns"] = round(period_ps / 1000.0, 4)
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the committed files instead of writing them")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sdc", default="constraints/mpie_func.sdc")
    options = parser.parse_args()

    base = open(options.design).read()
    failed = 0
    for grade, period in sorted(grade_periods(options.sdc).items()):
        path = f"design-{grade}.json"
        text = grade_text(base, period)
        if options.check:
            try:
                same = open(path).read() == text
            except FileNotFoundError:
                same = False
            print(f"{'pass' if same else 'FAIL'}  {path}: {'equals' if same else 'differs from'} "
                  f"{options.design} with clk at {period} ps")
            failed += not same
        else:
            with open(path, "w") as stream:
                stream.write(text)
            print(f"grade_design: wrote {path}, clk at {period} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

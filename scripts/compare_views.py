#!/usr/bin/env python3
# =============================================================================
# compare_views.py
# Largest changes between two timing models of one block
# =============================================================================

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+(?:e-?\d+)?")
PIN = re.compile(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*(?:[^{}]*?)capacitance\s*:\s*([\d.]+)', re.S)
AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)", re.M)


def read(path):
    with open(path) as handle:
        text = handle.read()
    area = AREA.search(text)
    pins = {name: float(value) for name, value in PIN.findall(text)}
    values = [float(value) for value in NUMBER.findall(AREA.sub("", text))]
    return (float(area.group(1)) if area else None), pins, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    area_a, pins_a, values_a = read(args.before)
    area_b, pins_b, values_b = read(args.after)
    if not values_a or set(pins_a) != set(pins_b) or len(values_a) != len(values_b):
        print(f"FAIL views: {args.before} and {args.after} differ in pins or table layout")
        return 1

    deltas = [abs(a - b) for a, b in zip(values_a, values_b)]
    worst = max(range(len(deltas)), key=deltas.__getitem__)
    caps = sorted(((abs(pins_a[name] - pins_b[name]), name) for name in pins_a), reverse=True)
    print(f"values {len(values_a)}, changed {sum(1 for d in deltas if d > 0)}, over 1 ps {sum(1 for d in deltas if d > 0.001)}")
    print(f"largest value change {deltas[worst]:.4f} ns ({values_a[worst]:.5f} to {values_b[worst]:.5f})")
    print(f"pins {len(pins_a)}, capacitance changed on {sum(1 for d, _ in caps if d > 0)}, "
          f"largest {caps[0][0]:.4f} pF on {caps[0][1]}")
    if area_a is not None and area_b is not None:
        print(f"area {area_a:.1f} to {area_b:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())

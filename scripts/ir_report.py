#!/usr/bin/env python3
"""Worst static drop per rail from the sign-off's IR voltages, at the virus power and at 1.25 times it."""
import argparse
import csv
import sys
from pathlib import Path

SCALE = 1.25
LIMIT_PCT = 2.0


def worst_drop(path, supply, ground):
    worst = None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise ValueError(f"{path}: no voltages")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the power corner, volts")
    args = parser.parse_args()

    failed = False
    print(f"{'rail':5s} {'drop mV':>8s} {'drop %':>7s} {'x1.25 %':>8s}  worst location")
    for rail, ground in (("VDD", False), ("VSS", True)):
        path = Path(args.ir_folder) / f"{rail}.voltage.csv"
        drop, instance, layer, x, y = worst_drop(path, args.supply, ground)
        percent = 100.0 * drop / args.supply
        scaled = SCALE * percent
        verdict = "ok" if scaled <= LIMIT_PCT else "OVER"
        failed |= scaled > LIMIT_PCT
        print(f"{rail:5s} {1000 * drop:8.2f} {percent:7.3f} {scaled:8.3f}  "
              f"{instance} {layer} ({x:.1f}, {y:.1f}) um  {verdict}")
    print(f"limit {LIMIT_PCT}% per rail at {SCALE} times the virus power")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

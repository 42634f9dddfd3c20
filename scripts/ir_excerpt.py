#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_excerpt.py  Worst static drop points of each level and rail
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from ir_per_tile import RAILS, SUPPLY_V, voltages
from target_check import CannotRun

POINTS = 5


def main():
    parser = argparse.ArgumentParser(description="Worst drop points per rail of the sign-off IR reports.")
    parser.add_argument("--signoff", type=Path, nargs="+", required=True, help="sign-off folders, one a level")
    arguments = parser.parse_args()
    try:
        for folder in arguments.signoff:
            for rail in RAILS:
                rows = sorted(voltages(folder, rail), key=lambda row: -row[3])
                print(f"{folder.name} {rail}: {len(rows)} points, worst {POINTS} at the sign-off run's power")
                for name, x, y, drop in rows[:POINTS]:
                    print(f"  {1e3 * drop:7.2f} mV  {100 * drop / SUPPLY_V:5.2f}%  ({x:8.3f}, {y:8.3f})  {name}")
    except CannotRun as error:
        print(f"FAIL  cannot run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

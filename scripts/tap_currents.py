#!/usr/bin/env python3
# ============================================================================
# tap_currents.py
# Current through each supply tap, from sign-off's drop solution
# ============================================================================
"""Sums, for each power source that the sign-off configuration names, the
current of the grid segments that leave the tap's square on its layer,
along the layer or through a via (NET.current.csv of sign-off's ir folder,
in amperes, read by check_ir_em.py's reader). A tap that no segment leaves,
a rail without its csv or a row that does not parse stops the script with
an error, since a zero would read as an idle tap.

Usage: tap_currents.py IR_FOLDER --config signoff/nith_pol.toml [--half 5]
"""
import argparse
import sys
import tomllib
from pathlib import Path

# Sign-off's current csv is read as the drop check reads it
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_ir_em import CURRENT_COLUMNS, CheckError, read_rows  # noqa: E402


def read_sources(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    sources = data.get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"error: {config} names no [power] sources")
    return sources


def tap_currents(path, taps, half):
    try:
        rows = read_rows(path, CURRENT_COLUMNS)
    except CheckError as error:
        sys.exit(f"error: {error}")
    sums = [0.0] * len(taps)
    crossings = [0] * len(taps)
    for row in rows:
        for index, (layer, x, y) in enumerate(taps):
            inside = [row[f"{node} Layer"] == layer
                      and abs(row[f"{node} X location"] - x) <= half
                      and abs(row[f"{node} Y location"] - y) <= half for node in ("Node0", "Node1")]
            if inside[0] != inside[1]:
                sums[index] += abs(row["Current"])
                crossings[index] += 1
    return sums, crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir", type=Path, help="sign-off's ir folder")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--half", type=float, default=5.0, help="half the tap's side, um")
    args = parser.parse_args()
    sources = read_sources(args.config)
    failed = False
    print(f"{'rail':6} {'layer':10} {'x (um)':>9} {'y (um)':>9} {'segments':>8} {'current (mA)':>12}")
    for rail, taps in sources.items():
        path = args.ir / f"{rail}.current.csv"
        if not path.is_file():
            sys.exit(f"error: no {path}")
        sums, crossings = tap_currents(path, [(t[0], float(t[1]), float(t[2])) for t in taps], args.half)
        for (layer, x, y), amps, count in zip(taps, sums, crossings):
            print(f"{rail:6} {layer:10} {x:9.2f} {y:9.2f} {count:8d} {1e3 * amps:12.2f}")
            if count == 0:
                print(f"error: no {layer} segment leaves the tap at ({x}, {y}) of {rail}", file=sys.stderr)
                failed = True
        print(f"{rail:6} {'all taps':10} {'':9} {'':9} {sum(crossings):8d} {1e3 * sum(sums):12.2f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

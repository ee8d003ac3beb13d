#!/usr/bin/env python3
"""Static IR drop of the tile and the top together, against the 3% per rail of the specification."""

import argparse
import json
import sys

LIMIT_PCT = 3.0


def drop_of(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"IR SUM FAIL: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"IR SUM FAIL: {path} has no ir check")
    figure = check.get("figures", {}).get("ir_drop_pct")
    if figure is None or figure.get("value") is None:
        sys.exit(f"IR SUM FAIL: the ir check in {path} gives no ir_drop_pct ({check.get('status')})")
    return float(figure["value"]), report.get("name", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="build/signoff/signal_tile/report.json")
    parser.add_argument("--array", default="build/signoff/signal_array/report.json")
    args = parser.parse_args()

    tile, tile_name = drop_of(args.tile)
    array, array_name = drop_of(args.array)
    total = tile + array
    print(f"ir drop: {tile_name} {tile:.2f}%, {array_name} {array:.2f}%, sum {total:.2f}% (limit {LIMIT_PCT}%)")
    if total > LIMIT_PCT:
        print("IR SUM FAIL")
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Static IR drop of tile and top together"""

import argparse
import csv
import gzip
import re
import sys
from pathlib import Path


def nominal_voltage(liberty):
    opener = gzip.open if liberty.suffix == ".gz" else open
    with opener(liberty, "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
            if match:
                return float(match[1])
    raise ValueError(f"{liberty} states no nom_voltage")


def read_voltages(path):
    """Each instance's voltage on one rail, the worst of its rows."""
    voltages = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                name = row["Instance"].replace("\\", "")
                value = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path}: unparsed row {row}")
            voltages.setdefault(name, []).append(value)
    if not voltages:
        raise ValueError(f"{path} holds no voltage")
    return voltages


def drops(voltages, ideal):
    """Each instance's drop in volts, measured from the rail's ideal level."""
    return {name: max(abs(value - ideal) for value in rows) for name, rows in voltages.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-ir", type=Path, required=True, help="the tile's folder of voltage files")
    parser.add_argument("--top-ir", type=Path, required=True, help="the top's folder of voltage files")
    parser.add_argument("--tile-instances", required=True, help="regular expression for the tile instances in the top")
    parser.add_argument("--tile-count", type=int, required=True)
    parser.add_argument("--liberty", type=Path, required=True, help="a Liberty file of the corner of the analysis")
    parser.add_argument("--power", nargs="+", required=True, help="the power rails; the others are ground")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    print(f"check: IR drop of {args.tile_ir} and {args.top_ir}")
    rows, failures = [], []
    try:
        supply = nominal_voltage(args.liberty)
        tile_files = sorted(args.tile_ir.glob("*.voltage.csv"))
        top_files = {path.name: path for path in args.top_ir.glob("*.voltage.csv")}
        if not tile_files:
            raise ValueError(f"no voltage file in {args.tile_ir}")
        for tile_file in tile_files:
            rail = tile_file.name.removesuffix(".voltage.csv")
            if tile_file.name not in top_files:
                raise ValueError(f"the top has no voltage file for {rail} in {args.top_ir}")
            ideal = supply if rail in args.power else 0.0
            tile = drops(read_voltages(tile_file), ideal)
            top = drops(read_voltages(top_files[tile_file.name]), ideal)
            tile_worst = max(tile.values())
            tile_where = max(tile, key=tile.get)
            at_tiles = {name: drop for name, drop in top.items() if re.fullmatch(args.tile_instances, name)}
            if len(at_tiles) != args.tile_count:
                raise ValueError(f"{rail}: the top's file holds {len(at_tiles)} tile instances, "
                                 f"expected {args.tile_count}")
            top_at_tile = max(at_tiles.values())
            top_tile = max(at_tiles, key=at_tiles.get)
            top_worst = max(top.values())
            total = max(top_worst, top_at_tile + tile_worst)
            share = 100.0 * total / supply
            rows.append([rail, f"{1e3 * tile_worst:.2f}", f"{1e3 * top_at_tile:.2f}", top_tile,
                         f"{1e3 * top_worst:.2f}", f"{1e3 * total:.2f}", f"{share:.2f}"])
            print(f"check: {rail} tile worst {1e3 * tile_worst:.2f} mV at {tile_where}")
            if share > args.limit_pct:
                failures.append(f"{rail}: {share:.2f} % of {supply:g} V, tile {1e3 * tile_worst:.2f} mV "
                                f"under {top_tile} with {1e3 * top_at_tile:.2f} mV in the top")
    except (OSError, ValueError) as fault:
        print(f"check: IR drop cannot run: {fault}")
        return 1

    header = ["Rail", "Tile worst (mV)", "Top at tile (mV)", "Tile instance", "Top worst (mV)", "Sum (mV)",
              f"Sum (% of {supply:g} V)"]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Static IR drop, tile and top together (limit {args.limit_pct:g} % per rail)", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""] + [f"FAIL {failure}" for failure in failures]
    lines.append(f"IR drop {'FAILED' if failures else 'passed'}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"check: {line}" if line else "check:")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

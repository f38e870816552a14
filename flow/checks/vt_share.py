#!/usr/bin/env python3
"""SLVT share of the final netlists"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(netlist, top):
    """Standard cells by threshold voltage, and the other masters, of a netlist's one module."""
    modules, vts, others = [], Counter(), Counter()
    with open(netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master == "module":
                modules.append(name)
                continue
            if master in KEYWORDS:
                continue
            if PHYSICAL.match(master):
                continue
            flavour = STANDARD_CELL.search(master)
            if flavour:
                vts[flavour[1]] += 1
            else:
                others[master] += 1
    if modules != [top]:
        raise ValueError(f"{netlist} holds the modules {modules}, expected {top} alone")
    if not vts:
        raise ValueError(f"{netlist} holds no standard cell")
    return vts, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=Path, required=True)
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--tile-module", required=True)
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--tile-count", type=int, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    print(f"check: SLVT share of {args.tile} and {args.top}")
    try:
        tile, tile_others = count_cells(args.tile, args.tile_module)
        top, top_others = count_cells(args.top, args.top_module)
    except (OSError, ValueError) as fault:
        print(f"check: SLVT share cannot run: {fault}")
        return 1

    # Count the tile once for each of its instances in the top
    failures = []
    if top_others[args.tile_module] != args.tile_count:
        failures.append(f"the top holds {top_others[args.tile_module]} instances of {args.tile_module}, "
                        f"expected {args.tile_count}")
    tiles = top_others[args.tile_module]
    total = Counter({vt: top[vt] + tiles * tile[vt] for vt in set(top) | set(tile)})
    rows = []
    for name, vts in ((args.tile_module, tile), (f"{args.top_module} own cells", top),
                      (f"total, top and {tiles} tiles", total)):
        cells = sum(vts.values())
        share = 100.0 * vts["SL"] / cells
        rows.append([name, str(cells), str(vts["L"]), str(vts["R"]), str(vts["SL"]), f"{share:.2f}"])
        if share > args.limit_pct:
            failures.append(f"{name}: SLVT share {share:.2f} % over {args.limit_pct:g} %")

    header = ["Level", "Cells", "LVT", "RVT", "SLVT", "SLVT share (%)"]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"SLVT share of the final netlists (limit {args.limit_pct:g} % of cells)", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    others = sorted((tile_others + top_others) - Counter({args.tile_module: tiles}))
    if others:
        lines.append(f"Not counted as cells: {', '.join(others)}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"SLVT share {'FAILED' if failures else 'passed'}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"check: {line}" if line else "check:")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

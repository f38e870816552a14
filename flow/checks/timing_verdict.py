#!/usr/bin/env python3
"""Flat timing and clock tree verdicts"""

import argparse
import sys
from pathlib import Path


def read_timing(folder):
    figures = {}
    for line in (folder / "timing.txt").read_text().splitlines():
        fields = line.split(" ", 1)
        if len(fields) != 2:
            raise ValueError(f"{folder}/timing.txt: unparsed line {line!r}")
        figures[fields[0]] = fields[1]
    return figures


def read_clocks(folder):
    clocks = {}
    for line in (folder / "clocks.txt").read_text().splitlines():
        fields = line.split(" ")
        if len(fields) != 4 or fields[0] != "clock":
            raise ValueError(f"{folder}/clocks.txt: unparsed line {line!r}")
        clocks.setdefault(fields[1], {})[fields[2]] = fields[3]
    if not clocks:
        raise ValueError(f"{folder}/clocks.txt holds no clock")
    return clocks


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def judge_timing(folders):
    rows, failures = [], []
    for folder in folders:
        figures = read_timing(folder)
        name = f"{figures['mode']} {figures['corner']}"
        setup, hold = float(figures["setup_wns_ps"]), float(figures["hold_wns_ps"])
        rows.append([figures["mode"], figures["corner"], f"{setup:.1f}", f"{float(figures['setup_tns_ps']):.1f}",
                     figures["setup_violations"], f"{hold:.1f}", f"{float(figures['hold_tns_ps']):.1f}",
                     figures["hold_violations"]])
        if setup < 0:
            failures.append(f"{name}: setup {setup:.1f} ps from {figures['setup_worst_from']} to {figures['setup_worst_to']}")
        if hold < 0:
            failures.append(f"{name}: hold {hold:.1f} ps from {figures['hold_worst_from']} to {figures['hold_worst_to']}")
        if int(figures["unannotated_drivers"]) > 0:
            failures.append(f"{name}: {figures['unannotated_drivers']} loaded drivers have no parasitics")
    header = ["Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Setup ends", "Hold WNS (ps)", "Hold TNS (ps)",
              "Hold ends"]
    return table(header, rows), failures


def judge_clocks(folders):
    rows, failures = [], []
    for folder in folders:
        figures = read_timing(folder)
        for clock, values in read_clocks(folder).items():
            limit = values["slew_limit_ps"]
            rows.append([figures["mode"], figures["corner"], clock, values["sinks"], values["latency_min_ps"],
                         values["latency_mean_ps"], values["latency_max_ps"], values["spread_ps"], values["slew_max_ps"],
                         limit])
            if int(values["sinks"]) == 0:
                failures.append(f"{figures['mode']} {figures['corner']}: {clock} reaches no register")
            if limit != "none" and int(values["slew_over"]) > 0:
                failures.append(f"{figures['mode']} {figures['corner']}: {values['slew_over']} pins of the {clock} tree "
                                f"over {limit} ps, worst {values['slew_max_ps']} ps at {values['slew_max_pin']}")
    header = ["Mode", "Corner", "Clock", "Sinks", "Latency min (ps)", "mean", "max", "Spread (ps)", "Slew max (ps)",
              "Slew limit (ps)"]
    return table(header, rows), failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "clocks"])
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--note", default="", help="a sentence on what the figures rest on")
    parser.add_argument("folders", type=Path, nargs="+")
    args = parser.parse_args()

    try:
        judge = judge_timing if args.check == "timing" else judge_clocks
        lines, failures = judge(args.folders)
    except (OSError, KeyError, ValueError) as fault:
        print(f"check: {args.title} cannot run: {fault!r}")
        return 1

    verdict = "FAILED" if failures else "passed"
    notes = [args.note, ""] if args.note else []
    text = [args.title, "", *lines, "", *notes] + [f"FAIL {failure}" for failure in failures] + [f"{args.title} {verdict}"]
    args.out.write_text("\n".join(text) + "\n")
    for line in text:
        print(f"check: {line}" if line else "check:")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Reset pipe breaker for the four-state check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", default="u_reset.stage")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Tie the data pin of every reset pipe flop high, so that rst_n never reaches the logic
    instance = re.compile(r"(\n\s*\w+\s+\\?" + re.escape(options.prefix) + r"\S*\s*\()([^;]*;)")
    broken = []

    def tie(match):
        body, count = re.subn(r"\.D\((?:\\\S+\s+|[^()])*\)", ".D(1'b1)", match.group(2), count=1)
        if count:
            broken.append(match.group(1).split()[1].lstrip("\\"))
        return match.group(1) + body

    text = instance.sub(tie, text)
    if not broken:
        print(f"xprop: no flop named {options.prefix}* in {options.netlist}")
        return 1
    for name in broken:
        print(f"xprop: tied the D pin of {name} high")
    with open(options.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

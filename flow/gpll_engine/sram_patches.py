"""Repack the M4 patches of facing SRAM pin pairs

Reads the routed DEF and the router's violation report. Each marker on M4 between two
nets at neighbouring SRAM pins of one track names a pair. Each pin's via needs an M4
patch for the layer's minimum area; where two neighbours' patches grow towards each
other, the gap between them closes. For each pair the script writes candidate route
sets, each a DEF with only the nets that it changes, and one DEF with those nets as
routed, to take a candidate back.

A candidate repacks a window of neighbouring pins round the pair: from its west end
eastwards, each pin's M4 (its via's enclosure, the wire that joins an offset via to
its pin, and its patch) starts as far west as its own shapes and a gap from the pin
before it allow, and is as long as the minimum area asks. Windows of 1 to 8 pins on
each side and gaps from M4's end-of-line keep-out (0.048 um) down to its end-to-end
spacing (0.04 um) give the candidates, the smallest change first. A patch stays one
rectangle written as RECT at the pin's access point. The flow reads the candidates in
turn and counts the checker's markers: it keeps the first one that clears the pair's
own markers without new ones elsewhere, else the one that lowers the count most.

Usage: flow/gpll_engine/sram_patches.py ROUTED.def VIOLATIONS.rpt OUT_DIR
Writes OUT_DIR/pairs.tcl (a Tcl list of {name markers nets candidate_defs original_def}).
"""

import collections
import os
import re
import sys

VIA_ENCLOSURE = 23  # half the M4 enclosure of the V4 via along the track, in database units
WIRE_EXTENSION = 12  # a DEF wire reaches half its width past each end point
MIN_LENGTH = 84  # M4's minimum area over its width: 0.002 / 0.024 um
PATCH = re.compile(r'M4 \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)')
MARKER = re.compile(r'violation type: (\S+)\s*\n\s*srcs: net:(\S+) net:(\S+)\s*\n\s*bbox = '
                    r'\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)')
SEGMENT = re.compile(r'M4 \( (\d+) (\d+) \) \( (\d+) \* \)')
NEIGHBOUR = 200
KEEP_OUTS = (48, 44, 40)  # end-to-end gaps between two pins' metal, from M4's end-of-line keep-out
# (0.048 um) down to its end-to-end spacing (0.04 um)
WINDOWS = (1, 2, 3, 5, 8)  # pins further apart than this (in database units) belong to different runs


def main(def_path, report_path, out_dir):
    text = open(def_path).read()
    header = text[:text.index('\nCOMPONENTS ')].split('\nDIEAREA')[0]
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', header).group(1))
    nets_text = text[text.index('\nNETS '):text.index('\nEND NETS')]
    routes = {}
    patches = collections.defaultdict(list)  # y -> [x, x_low, x_high, net]
    segments = collections.defaultdict(list)  # (net, y) -> [(x0, x1)]
    for chunk in re.split(r'\n(?=\s*- )', nets_text)[1:]:
        name = re.match(r'\s*- (\S+)', chunk).group(1)
        routes[name] = chunk.rstrip()
        for match in SEGMENT.finditer(chunk):
            x0, y, x1 = map(int, match.groups())
            segments[(name, y)].append((min(x0, x1), max(x0, x1)))
        for match in PATCH.finditer(chunk):
            x, y, x_low, y_low, x_high, y_high = map(int, match.groups())
            if y_low == -y_high:
                patches[y].append([x, x_low, x_high, name])
    for y, row in patches.items():
        for entry in row:
            # the pin's own M4 without its patch: the via's enclosure and the wires
            # that meet it on the pin's track
            low, high = entry[0] - VIA_ENCLOSURE, entry[0] + VIA_ENCLOSURE
            for x0, x1 in segments[(entry[3], y)]:
                x0, x1 = x0 - WIRE_EXTENSION, x1 + WIRE_EXTENSION
                if x0 <= high and x1 >= low:
                    low, high = min(low, x0), max(high, x1)
            entry.append((low, high))
    for row in patches.values():
        row.sort()

    pairs = []
    seen = set()
    markers = collections.Counter()
    for match in MARKER.finditer(open(report_path).read()):
        kind, net_a, net_b, x0, y0, x1, y1, layer = match.groups()
        if layer != 'M4':
            continue
        x = (float(x0) + float(x1)) / 2 * units
        y = (float(y0) + float(y1)) / 2 * units
        found = None
        for row_y, row in patches.items():
            if abs(row_y - y) > 24:
                continue
            for index in range(len(row) - 1):
                left, right = row[index], row[index + 1]
                if {left[3], right[3]} == {net_a, net_b} and left[0] <= x <= right[0]:
                    found = (row_y, index)
        if found is None:
            print(f'sram_patches: marker {kind} of {net_a} and {net_b} at '
                  f'{x / units:.3f} {y / units:.3f} lies at no pair of pin patches')
            continue
        markers[found] += 1
        if found not in seen:
            seen.add(found)
            pairs.append(found)

    os.makedirs(out_dir, exist_ok=True)
    lines = []
    for number, (row_y, index) in enumerate(pairs):
        row = patches[row_y]
        candidates = []
        for keep_out in KEEP_OUTS:
            for width in WINDOWS:
                changed = pack(row, index, width, keep_out)
                if changed and changed not in candidates:
                    candidates.append(changed)
        names = sorted({row[position][3] for changed in candidates for position in changed})
        files = []
        for choice, changed in enumerate(candidates):
            routes_changed = {}
            for position, (new_low, new_high) in changed.items():
                x, x_low, x_high, name = row[position][:4]
                route = routes_changed.get(name, routes[name])
                old = f'M4 ( {x} {row_y} ) RECT ( {x_low} -12 {x_high} 12 )'
                if route.count(old) != 1:
                    break
                routes_changed[name] = route.replace(old, f'M4 ( {x} {row_y} ) RECT ( {new_low} -12 {new_high} 12 )')
            else:
                path = os.path.join(out_dir, f'pair{number}_{choice}.def')
                write_nets(path, header, [routes_changed.get(name, routes[name]) for name in names])
                files.append(path)
        original = os.path.join(out_dir, f'pair{number}_routed.def')
        write_nets(original, header, [routes[name] for name in names])
        left, right = row[index][3], row[index + 1][3]
        lines.append(f'{{{left}/{right} {markers[(row_y, index)]} {{{" ".join(names)}}} '
                     f'{{{" ".join(files)}}} {original}}}')
        print(f'sram_patches: pair {left} {right} at y {row_y / units:.3f}, '
              f'{len(files)} candidates over {len(names)} nets')
    with open(os.path.join(out_dir, 'pairs.tcl'), 'w') as out:
        out.write('# Written by flow/gpll_engine/sram_patches.py\nset sram_patch_pairs {\n')
        out.write('\n'.join(lines))
        out.write('\n}\n')
    print(f'sram_patches: {len(pairs)} pairs')


def metal(entry):
    """A pin's M4 along its track: its own shapes and its patch."""
    x, x_low, x_high, name, (low, high) = entry
    return min(low, x + x_low), max(high, x + x_high)


def pack(row, index, width, keep_out):
    """New patches for the pins of a window round the pair at index, index + 1.

    From the window's west end eastwards, each pin's M4 starts as far west as its own
    shapes and a gap of keep_out from the pin before it allow, and is as long as the
    minimum area asks. The window is a row of
    neighbouring pins; the pins outside it keep their patches. Returns {position: (low,
    high)} relative to each access point, or None if the window's last pin then comes
    too close to the pin after it.
    """
    first, last = index, index + 1
    for _ in range(width):
        if first > 0 and row[first][0] - row[first - 1][0] <= NEIGHBOUR:
            first -= 1
        if last + 1 < len(row) and row[last + 1][0] - row[last][0] <= NEIGHBOUR:
            last += 1
    previous = metal(row[first - 1])[1] if first > 0 and row[first][0] - row[first - 1][0] <= NEIGHBOUR \
        else None
    changed = {}
    for position in range(first, last + 1):
        entry = row[position]
        x, (low, high) = entry[0], entry[4]
        if previous is not None and previous + keep_out > low:
            return None
        start = min(low, high - MIN_LENGTH if previous is None else max(previous + keep_out, high - MIN_LENGTH))
        end = max(high, start + MIN_LENGTH)
        if (start, end) != metal(entry):
            changed[position] = (start - x, end - x)
        previous = end
    if last + 1 < len(row) and row[last + 1][0] - row[last][0] <= NEIGHBOUR:
        if metal(row[last + 1])[0] - previous < keep_out:
            return None
    return changed


def write_nets(path, header, routes):
    with open(path, 'w') as out:
        out.write(header + '\n')
        out.write(f'NETS {len(routes)} ;\n')
        for route in routes:
            out.write(route + '\n')
        out.write('END NETS\nEND DESIGN\n')


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])

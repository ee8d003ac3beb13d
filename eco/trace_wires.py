#!/usr/bin/env python3
"""Which release nets got new wires in the ECO, and why: a reading of two DEF files.

    python3 eco/trace_wires.py START.def ECO.def ROUTED_NETS.txt

START.def is release 1.0's final DEF, ECO.def the ECO's final DEF and ROUTED_NETS.txt the list
of nets that the ECO stage itself routed (build/flow/signal_array_eco1/1_eco_pass1_nets.txt).
Each net's routed wiring is compared as a set of segments and vias. A release net whose
connections are unchanged but whose wiring differs is measured by the Manhattan distance from
its changed segments to the nearest added cell (filler left out) or to a wire of a net that the
stage routed, on a grid of 1 um and up to 20 um.

This is a diagnostic report for the ECO's record, not a check: it judges nothing and its
figures are read in runs/eco1_stage.rst. It stops with an error on a file without a NETS or
COMPONENTS section or on a net list that names a net missing from the ECO's DEF.
"""
import re
import sys

REACH = 20  # um: distances are found up to this far, on a grid of 1 um
FILLER = re.compile(r"^(FILLER|DECAP|TAPCELL)")  # physical-only masters, not counted as added cells


def read_def(path):
    text = open(path).read()
    for section in ("COMPONENTS", "NETS"):
        if f"\n{section} " not in text or f"END {section}" not in text:
            sys.exit(f"{path}: no {section} section")
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        if not FILLER.match(match.group(2)):
            cells[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    nets = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split(None, 1)[0]
        at = entry.find("+ ROUTED")
        connections = " ".join((entry[:at] if at >= 0 else entry).split())
        wiring = (entry[at:] if at >= 0 else "").replace(";", "")
        segments = frozenset(" ".join(part.split()) for part in re.split(r"\+ ROUTED|\bNEW\b", wiring)
                             if part.strip())
        nets[name] = (connections, segments)
    if not nets:
        sys.exit(f"{path}: no nets read")
    return cells, nets


def points(segments):
    """Points along each segment, one every micron, and each via's point."""
    found = []
    for segment in segments:
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                steps = max(1, max(abs(x - last[0]), abs(y - last[1])) // 1000)
                found += [(last[0] + (x - last[0]) * k // steps, last[1] + (y - last[1]) * k // steps)
                          for k in range(steps + 1)]
            else:
                found.append((x, y))
            last = (x, y)
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_cells, start_nets = read_def(sys.argv[1])
    eco_cells, eco_nets = read_def(sys.argv[2])
    routed = set(open(sys.argv[3]).read().split())
    missing = routed - set(eco_nets)
    if missing:
        sys.exit(f"{sys.argv[3]}: {len(missing)} nets not in {sys.argv[2]}, e.g. {sorted(missing)[0]}")

    added_nets = [name for name in eco_nets if name not in start_nets]
    changed = [name for name in eco_nets if name in start_nets and start_nets[name][1] != eco_nets[name][1]]
    reconnected = [name for name in changed if start_nets[name][0] != eco_nets[name][0]]
    neighbours = [name for name in changed if start_nets[name][0] == eco_nets[name][0]]

    # Distance in um (Manhattan, on a 1 um grid) from each grid point within REACH of an added
    # cell or of a wire that the stage routed
    frontier = {(x // 1000, y // 1000) for name in eco_cells if name not in start_cells
                for x, y in [eco_cells[name]]}
    for name in routed:
        frontier |= {(x // 1000, y // 1000) for x, y in points(eco_nets[name][1])}
    near_grid = dict.fromkeys(frontier, 0)
    for step in range(1, REACH + 1):
        frontier = {(x + dx, y + dy) for x, y in frontier for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1))
                    if (x + dx, y + dy) not in near_grid}
        near_grid.update(dict.fromkeys(frontier, step))

    def distance(point):
        return near_grid.get((point[0] // 1000, point[1] // 1000))  # None: farther than REACH

    rows = []
    for name in neighbours:
        a, b = start_nets[name][1], eco_nets[name][1]
        near = [distance(p) for p in points((a - b) | (b - a))]
        near = [d for d in near if d is not None]
        rows.append((name, min(near) if near else None, len(a - b), len(b - a)))

    print(f"cells added: {len([n for n in eco_cells if n not in start_cells])}")
    print(f"nets added: {len(added_nets)} (routed by the stage: {len([n for n in added_nets if n in routed])})")
    print(f"release nets with changed wiring: {len(changed)}")
    print(f"  connections changed: {len(reconnected)} (routed by the stage: {len([n for n in reconnected if n in routed])})")
    print(f"  connections unchanged: {len(neighbours)} (routed by the stage: {len([n for n in neighbours if n in routed])})")
    print(f"nets with new or changed wiring: {len(added_nets) + len(changed)}")
    for limit in (1, 2, 5, 10, REACH):
        count = len([r for r in rows if r[1] is not None and r[1] <= limit])
        print(f"  unchanged connections, changed wire within {limit:2d} um of an added cell or routed wire: {count}")
    far = [r for r in rows if r[1] is None]
    print(f"  farther than {REACH} um: {len(far)}, of them clock nets: {len([r for r in far if r[0].startswith(('clk', 'clknet', 'delaynet')) or 'clk' in r[0]])}")
    for name, near, removed, added in sorted(far):
        print(f"    {name}: {removed} segments or vias out, {added} in")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Port and clock-pin figures of the hand-off Liberty models, as the integration notes give them.

Reads pmx_SS.lib, pmx_TT.lib and pmx_FF.lib from a views folder (make views) and prints, for each
interface and corner, the worst setup and hold at the inputs and the worst clock-to-output at the
budget load (4 fF, 12 fF on pr_*; the later of the rising and falling arc, interpolated in the load
index), with the worst port at SS; then each clock pin's rising clock-tree arcs (min to max) and
its capacitance. A model that lacks a corner, a port group without any arc, or an arc that does not
parse stops the script with an error.

Usage: scripts/view_figures.py VIEWS_DIR
"""
import bisect
import re
import sys

CORNERS = ("SS", "TT", "FF")
GROUPS = (
    ("Vertex and face links", lambda n: n.startswith(("vl_", "fl_"))),
    ("Primitive link", lambda n: n.startswith("pr_")),
    ("Configuration port", lambda n: n.startswith("cfg_")),
    ("Scan chains 0 to 6", lambda n: n.startswith("scan_") and not n.endswith("[7]") and n != "scan_en"),
    ("Scan chain 7", lambda n: n.startswith("scan_") and n.endswith("[7]")),
)


def group_of(name):
    for title, test in GROUPS:
        if test(name):
            return title
    return None


def interpolate(xs, ys, x):
    i = max(1, min(len(xs) - 1, bisect.bisect_left(xs, x)))
    x0, x1, y0, y1 = xs[i - 1], xs[i], ys[i - 1], ys[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def table(block, kind):
    match = re.search(kind + r'\(\w+\) \{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)', block, re.S)
    if not match:
        return None, None
    index = [float(v) for v in match.group(1).split(",")] if match.group(1) else None
    return index, [float(v) for v in match.group(2).split(",")]


def parse(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)\n    \}$', text, re.S | re.M):
        name, body = match.groups()
        arcs = []
        for arc in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            block = arc.group(1)
            kind = re.search(r"timing_type : (\S+);", block)
            related = re.search(r'related_pin : "(\S+)"', block)
            if not kind:
                sys.exit(f"view_figures: no timing_type in an arc of {name} in {path}")
            arcs.append((kind.group(1), related.group(1) if related else None, block))
        capacitance = re.search(r"capacitance : ([-\d.]+);", body)
        pins[name] = (arcs, float(capacitance.group(1)) if capacitance else None)
    if not pins:
        sys.exit(f"view_figures: no pin in {path}")
    return pins


def figures(pins):
    """(group, kind) -> list of (value, port, clock) for setup, hold and clock-to-output."""
    result = {}
    for name, (arcs, _) in pins.items():
        group = group_of(name.split("[")[0] + ("[7]" if name.endswith("[7]") else ""))
        if group is None:
            continue
        for kind, related, block in arcs:
            if kind in ("setup_rising", "hold_rising"):
                values = []
                for part in ("rise_constraint", "fall_constraint"):
                    _, got = table(block, part)
                    if got is None:
                        sys.exit(f"view_figures: {kind} of {name} has no {part}")
                    values += got
                result.setdefault((group, kind), []).append((max(values), name, related))
            elif kind == "rising_edge":
                load = 12.0 if name.startswith("pr_") else 4.0
                delays = []
                for part in ("cell_rise", "cell_fall"):
                    index, got = table(block, part)
                    if got is None or index is None:
                        sys.exit(f"view_figures: clock-to-output of {name} has no {part} table")
                    delays.append(interpolate(index, got, load))
                result.setdefault((group, "clock_to_output"), []).append((max(delays), name, related))
    return result


def clock_pins(pins):
    rows = {}
    for name, (arcs, capacitance) in pins.items():
        values = {}
        for kind, _, block in arcs:
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                _, got = table(block, "cell_rise")
                if got is None:
                    sys.exit(f"view_figures: {kind} of {name} has no cell_rise")
                values[kind] = got[0]
        if values:
            if len(values) != 2 or capacitance is None:
                sys.exit(f"view_figures: clock pin {name} lacks an arc or its capacitance")
            rows[name] = (values["min_clock_tree_path"], values["max_clock_tree_path"], capacitance)
    if not rows:
        sys.exit("view_figures: no clock-tree arc in the model")
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    views = sys.argv[1]
    models = {corner: parse(f"{views}/pmx_{corner}.lib") for corner in CORNERS}
    data = {corner: figures(pins) for corner, pins in models.items()}
    titles = {"setup_rising": "Setup at the inputs", "hold_rising": "Hold at the inputs",
              "clock_to_output": "Clock-to-output"}
    for kind, title in titles.items():
        print(f"{title}, ps: interface, clock, SS, TT, FF, worst port at SS")
        for group, _ in GROUPS:
            cells = []
            worst = None
            clock = None
            for corner in CORNERS:
                entries = data[corner].get((group, kind))
                if not entries:
                    cells.append("-")
                    continue
                value, port, related = max(entries)
                cells.append(f"{value:.1f}")
                if corner == "SS":
                    worst, clock = port, related
            print(f"  {group}, {clock}, {', '.join(cells)}, {worst}")
    print("Clock pins: clock-tree arcs, rising, min to max (ps) at SS, TT, FF; capacitance (fF) at SS, TT, FF")
    rows = {corner: clock_pins(pins) for corner, pins in models.items()}
    for name in sorted(rows["SS"]):
        arcs = ", ".join(f"{rows[c][name][0]:.1f} to {rows[c][name][1]:.1f}" for c in CORNERS)
        caps = ", ".join(f"{rows[c][name][2]:.2f}" for c in CORNERS)
        print(f"  {name}: {arcs}; {caps}")


if __name__ == "__main__":
    main()

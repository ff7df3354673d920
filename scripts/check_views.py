#!/usr/bin/env python3
import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# write_timing_model prints five decimals, and the flat figures come from the same delay
# calculation, so the measured differences stay below 0.01 ps. a tolerance of 0.5 ps leaves room
# for a change of the last digit in the tool and still catches a moved arc of a few ps.
TOLERANCE_PS = 0.5


class Failed(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failed(f"missing {path}")
    with open(path, errors="strict") as handle:
        return handle.read()


def run_openroad(script, environment, log_path, threads):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script]
    merged = dict(os.environ, **environment)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=merged, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=3600)
    except FileNotFoundError:
        raise Failed("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failed(f"{os.path.basename(script)} timed out, see {log_path}")
    lines = read_text(log_path).splitlines()
    if result.returncode != 0:
        last = lines[-1] if lines else "no output"
        raise Failed(f"{os.path.basename(script)} exited with {result.returncode}: {last}")
    return lines


# lef

def parse_lef(text):
    units = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if section == "obs":
            if keyword in ("LAYER", "RECT"):
                continue
            if line == "END":
                section = None
                continue
        elif pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if keyword == "USE":
                pin["use"] = words[1]
                continue
            if keyword == "SHAPE":
                continue
            if keyword == "PORT":
                layer = None
                continue
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and layer is not None and len(words) == 5:
                box = tuple(round(float(value) * units) for value in words[1:])
                pin["shapes"].add((layer, box))
                continue
            if line == "END":
                layer = None
                continue
            if keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                pin = None
                continue
        elif section == "units":
            if keyword == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
                continue
            if line == "END UNITS":
                section = None
                continue
        else:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "SYMMETRY"):
                continue
            if keyword == "UNITS":
                section = "units"
                continue
            if keyword == "MACRO":
                continue
            if keyword == "FOREIGN":
                origin = (float(words[2]), float(words[3])) if len(words) >= 4 else (0.0, 0.0)
                continue
            if keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN" and units is not None:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                if pin["name"] in pins:
                    raise Failed(f"LEF line {number}: pin {pin['name']} twice")
                pins[pin["name"]] = pin
                continue
            if keyword == "OBS":
                section = "obs"
                continue
            if keyword == "END" and len(words) <= 2:
                continue
        raise Failed(f"LEF line {number} not parsed: {line}")
    if units is None or size is None:
        raise Failed("LEF has no UNITS or no SIZE")
    return {"units": units, "size": size, "origin": origin, "pins": pins}


def check_lef(views, layout_lines, report):
    lef = parse_lef(read_text(os.path.join(views, "pmx.lef")))
    dbu = None
    die = None
    pins = {}
    done = False
    for line in layout_lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "die":
            die = tuple(int(value) for value in words[1:5])
        elif words[0] == "pin" and len(words) == 4:
            pins[words[1]] = {"direction": words[2], "use": words[3], "shapes": set()}
        elif words[0] == "shape" and len(words) == 7:
            pins[words[1]]["shapes"].add((words[2], tuple(int(value) for value in words[3:7])))
        elif words[0] == "LAYOUT" and words[1] == "DONE":
            done = int(words[2]) == len(pins)
    if not done or dbu is None or die is None:
        raise Failed("database dump is incomplete")

    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    step = 1.0 / lef["units"]
    size = lef["size"]
    same_size = abs(size[0] - width) < step / 2 and abs(size[1] - height) < step / 2
    report(same_size, f"lef size {size[0]:.3f} by {size[1]:.3f} um, database die {width:.3f} by {height:.3f} um")
    report(lef["origin"] == (die[0] / dbu, die[1] / dbu),
           f"lef origin {lef['origin'][0]:g} {lef['origin'][1]:g}, database die origin {die[0] / dbu:g} {die[1] / dbu:g}")

    lef_names = set(lef["pins"])
    database_names = set(pins)
    missing = sorted(database_names - lef_names)
    extra = sorted(lef_names - database_names)
    report(not missing and not extra,
           f"lef pins {len(lef_names)}, database pins {len(database_names)}"
           + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    uses = {"SIGNAL": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND", "CLOCK": "SIGNAL"}
    scale = lef["units"] / dbu
    wrong_direction = []
    wrong_shape = []
    shape_count = 0
    for name in sorted(lef_names & database_names):
        ours = lef["pins"][name]
        theirs = pins[name]
        if ours["direction"] != theirs["direction"] or uses.get(ours["use"]) != uses.get(theirs["use"], theirs["use"]):
            wrong_direction.append(name)
        database_shapes = {(layer, tuple(round(value * scale) for value in box)) for layer, box in theirs["shapes"]}
        shape_count += len(database_shapes)
        if ours["shapes"] != database_shapes:
            wrong_shape.append(name)
    report(not wrong_direction, f"lef pin directions and uses, {len(wrong_direction)} differ" +
           (f": {wrong_direction[:5]}" if wrong_direction else ""))
    report(not wrong_shape, f"lef pin layers and rectangles, {shape_count} shapes, {len(wrong_shape)} pins differ" +
           (f": {wrong_shape[:5]}" if wrong_shape else ""))
    return lef


# liberty

LIBERTY_GROUP = re.compile(r'^(\w+)\s*\(([^()]*)\)\s*\{$')
LIBERTY_SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
LIBERTY_COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


def parse_liberty(text, label):
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        match = LIBERTY_GROUP.match(line)
        if match:
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                raise Failed(f"{label} line {number}: unbalanced brace")
            stack.pop()
            continue
        match = LIBERTY_COMPLEX.match(line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2)
            continue
        # the writer leaves the semicolon off the cell's area line
        match = LIBERTY_SIMPLE.match(line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            continue
        raise Failed(f"{label} line {number} not parsed: {line}")
    if len(stack) != 1:
        raise Failed(f"{label} ends inside a group")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise Failed(f"{label} holds {len(libraries)} library groups")
    cells = [group for group in libraries[0]["groups"] if group["type"] == "cell" and group["name"] == "pmx"]
    if len(cells) != 1:
        raise Failed(f"{label} has no cell pmx")
    return libraries[0], cells[0]


def numbers(value):
    return [float(item) for item in value.replace('"', "").replace("\\", "").split(",") if item.strip()]


def interpolate(axis, values, x):
    if len(axis) != len(values) or not axis:
        raise Failed("table with unequal index and values")
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (x - low) * (values[index + 1] - values[index]) / (high - low)


def model_arcs(cell, label):
    pins = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(member for member in group["groups"] if member["type"] == "pin")
    arcs = {}
    for pin in pins:
        capacitance = float(pin["attributes"].get("capacitance", "nan"))
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin", pin["name"])
            tables = {table["type"]: table for table in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table is None:
                        continue
                    values = numbers(table["attributes"]["values"])
                    if len(values) != 1:
                        raise Failed(f"{label} {pin['name']}: {kind} is not a scalar")
                    arcs[(kind.split("_")[0], pin["name"], related, edge)] = values[0]
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        raise Failed(f"{label} {pin['name']}: no cell_{edge} for {related}")
                    axis = numbers(table["attributes"]["index_1"])
                    values = numbers(table["attributes"]["values"])
                    if capacitance != capacitance:
                        raise Failed(f"{label} {pin['name']}: no capacitance")
                    arcs[("output", pin["name"], related, edge)] = interpolate(axis, values, capacitance)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        raise Failed(f"{label} {pin['name']}: no cell_{edge} in {kind}")
                    arcs[("tree " + kind[:3], pin["name"], pin["name"], edge)] = numbers(table["attributes"]["values"])[0]
            else:
                raise Failed(f"{label} {pin['name']}: timing type {kind} is not checked by this script")
    return arcs, len(pins)


def flat_arcs(lines, corner):
    arcs = {}
    done = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("setup", "hold", "output") and len(words) == 5:
            arcs[(words[0], words[1], words[2], words[3])] = float(words[4])
        elif words[0] == "tree" and len(words) == 6:
            arcs[("tree " + words[1], words[2], words[2], words[3])] = float(words[4])
        elif words[0] == "TIMING" and words[1:] == ["DONE", corner]:
            done = True
    if not done:
        raise Failed(f"flat timing at {corner} did not finish")
    return arcs


KINDS = (("setup", "setup"), ("hold", "hold"), ("output", "clock to output"), ("tree", "clock tree"))


def check_liberty(views, corner, flat, report):
    label = f"pmx_{corner}.lib"
    library, cell = parse_liberty(read_text(os.path.join(views, label)), label)
    report(library["name"] == f"pmx_{corner}", f"liberty {corner} library name {library['name']}")
    model, pin_count = model_arcs(cell, label)
    worst_all = {}
    for prefix, title in KINDS:
        ours = {key: value for key, value in model.items() if key[0].startswith(prefix)}
        theirs = {key: value for key, value in flat.items() if key[0].startswith(prefix)}
        missing = sorted(set(theirs) - set(ours))
        extra = sorted(set(ours) - set(theirs))
        worst = (0.0, None)
        over = []
        for key in sorted(set(ours) & set(theirs)):
            difference = ours[key] - theirs[key]
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > TOLERANCE_PS:
                over.append(key)
        worst_all[prefix] = worst
        where = f" at {worst[1][1]} {worst[1][3]} to {worst[1][2]}" if worst[1] else ""
        text = (f"liberty {corner} {title}: {len(ours)} model values, {len(theirs)} flat values, "
                f"worst difference {worst[0]:+.4f} ps{where}")
        if missing:
            text += f", {len(missing)} flat values without a model arc ({' '.join(missing[0][1:])})"
        if extra:
            text += f", {len(extra)} model arcs without a flat path ({' '.join(extra[0][1:])})"
        if over:
            text += f", {len(over)} over {TOLERANCE_PS} ps"
        report(bool(ours) and not missing and not extra and not over, text)
    return model, worst_all


# spef and netlist

def netlist_nets(text):
    module = re.search(r'^module\s+pmx\s*\(', text, re.M)
    if not module:
        raise Failed("pmx.v has no module pmx")
    width = re.compile(r'^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;\s*$')
    nets = 0
    ports = 0
    aliases = 0
    for line in text.splitlines():
        stripped = line.strip()
        if re.match(r'^(input|output|inout|wire)\b', stripped):
            match = width.match(line)
            if not match:
                raise Failed(f"pmx.v declaration not parsed: {stripped}")
            count = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            nets += count
            if match.group(1) != "wire":
                ports += count
        elif stripped.startswith("assign "):
            # an assign joins a port to an inner net, which then is one net
            if not re.match(r'^assign\s+\S+\s*=\s*[^\s{}?]+\s*;$', stripped):
                raise Failed(f"pmx.v assign not parsed: {stripped}")
            aliases += 1
    return nets - aliases, ports


def spef_nets(path):
    if not os.path.isfile(path):
        raise Failed(f"missing {path}")
    design = None
    count = 0
    ends = 0
    with open(path, errors="strict") as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                count += 1
            elif line.startswith("*END"):
                ends += 1
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
    if design != "pmx":
        raise Failed(f"{os.path.basename(path)} names design {design}")
    if ends != count:
        raise Failed(f"{os.path.basename(path)} has {count} *D_NET and {ends} *END")
    return count


# constraints

def clock_settings(text):
    clocks = {}
    for match in re.finditer(r'^create_clock\s+(.*)$', text, re.M):
        name = re.search(r'-name\s+\{?(\w+)\}?', match.group(1))
        period = re.search(r'-period\s+([\d.]+)', match.group(1))
        if not name or not period:
            raise Failed(f"create_clock not parsed: {match.group(0)}")
        clocks[name.group(1)] = float(period.group(1))
    case = re.findall(r'^set_case_analysis\s+(\d)\s+\[get_ports\s+\{?scan_en\}?\]', text, re.M)
    return clocks, case


def check_constraints(views, netlist, report):
    for mode in MODES:
        source = read_text(os.path.join(PROJECT, "flow", f"pmx_{mode}.sdc"))
        written = read_text(os.path.join(views, f"pmx_{mode}.sdc"))
        expected = clock_settings(source)
        found = clock_settings(written)
        pins = re.findall(r'-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]', written)
        absent = sorted({pin.replace("\\", "").rsplit("/", 1)[0] for pin in pins} - netlist["instances"])
        delays = len(re.findall(r'^set_(input|output)_delay\b', written, re.M))
        report(found == expected and delays > 0 and not absent,
               f"sdc {mode}: clocks {found[0]}, scan_en case {found[1]}, {delays} port delays, "
               f"{len(set(pins))} reference pins" + (f", not in the netlist {absent[:3]}" if absent else ""))
    # the flow's own copy is compared on its clocks only, because write_sdc of the final stage
    # leaves the case analysis of scan_en out
    flow = clock_settings(read_text(os.path.join(views, "pmx.sdc")))
    func = clock_settings(read_text(os.path.join(PROJECT, "flow", "pmx_func.sdc")))
    report(flow[0] == func[0], f"sdc of the flow: clocks {flow[0]} as the func mode, scan_en case {flow[1]}")


# insertion report

def check_insertion(views, corner, model, report):
    text = read_text(os.path.join(views, f"pmx_{corner}_insertion.rpt"))
    header = re.search(rf'^corner {corner}, (\d+) sinks of clk', text, re.M)
    insertion = re.search(r'^insertion ([\d.]+) ps at (\S+) \(limit (\d+)\)', text, re.M)
    skew = re.search(r'^skew ([\d.]+) ps, from ([\d.]+) ps at \S+ to ([\d.]+) ps at (\S+), without derates', text, re.M)
    status = re.search(rf'^CLOCK (PASS {corner}|FAIL: .*)$', text, re.M)
    if not (header and insertion and skew and status):
        raise Failed(f"pmx_{corner}_insertion.rpt lacks its corner, insertion, skew or status line")
    latest = float(skew.group(3))
    tree = model.get(("tree max", "clk", "clk", "rise"))
    if tree is None:
        raise Failed(f"pmx_{corner}.lib has no clock tree arc of clk")
    # the report times clk through its driving cell and takes in the clock gates, and the model has
    # neither, so the model's latest latency can only be the same or earlier
    report(latest + 0.05 >= tree - TOLERANCE_PS,
           f"insertion {corner}: {insertion.group(1)} ps with derates, latest {latest:.1f} ps at {skew.group(4)} "
           f"without, model clock tree {tree:.1f} ps, clock check {status.group(1).split(':')[0]}")


# gds

def gds_structures(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failed(f"missing {path}")
    names = []
    with open(path, "rb") as handle:
        first = handle.read(4)
        if len(first) != 4 or first[2:4] != b"\x00\x02":
            raise Failed("pmx.gds does not begin with a HEADER record")
        handle.seek(0)
        ended = False
        while True:
            head = handle.read(4)
            if not head:
                break
            if len(head) != 4:
                raise Failed("pmx.gds ends inside a record")
            length, record = struct.unpack(">HH", head)
            if length < 4:
                raise Failed("pmx.gds has a record shorter than its header")
            body = handle.read(length - 4)
            kind = record >> 8
            if kind == 0x06:
                names.append(body.rstrip(b"\x00").decode("ascii", "replace"))
            elif kind == 0x04:
                ended = True
                break
        if not ended:
            raise Failed("pmx.gds has no ENDLIB record")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(PROJECT, "build", "views"))
    parser.add_argument("--db", required=True, help="routed database the views were written from")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS),
                        help="corners whose models are timed, every corner's files are checked")
    parser.add_argument("--work", help="folder for the openroad logs, a fresh one by default")
    arguments = parser.parse_args()

    failures = []

    def report(passed, text):
        print(("pass " if passed else "FAIL ") + text, flush=True)
        if not passed:
            failures.append(text.split(",")[0])

    def guarded(title, step):
        try:
            return step()
        except Failed as error:
            report(False, f"{title}: {error}")
        except Exception as error:
            report(False, f"{title}: {type(error).__name__}: {error}")
        return None

    views = arguments.views
    work = arguments.work or tempfile.mkdtemp(prefix="pmx_views_check_")
    os.makedirs(work, exist_ok=True)
    database = os.path.abspath(arguments.db)

    # files
    expected = ["pmx.lef", "pmx.v", "pmx.sdc", "pmx.gds"]
    expected += [f"pmx_{mode}.sdc" for mode in MODES]
    for corner in CORNERS:
        expected += [f"pmx_{corner}.lib", f"pmx_{corner}.spef", f"pmx_{corner}_insertion.rpt"]
    for name in expected:
        path = os.path.join(views, name)
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        report(present, f"file {name}" + ("" if present else " missing or empty"))
    report(os.path.isfile(database), f"database {database}")

    # netlist
    def netlist_step():
        text = read_text(os.path.join(views, "pmx.v"))
        nets, ports = netlist_nets(text)
        instances = {name.replace("\\", "") for name in re.findall(r"^ *\w+ +\\?(\S+) +\(\.", text, re.M)}
        report(nets > 0 and ports > 0, f"netlist: {nets} nets, {ports} port bits, {len(instances)} instances")
        return {"nets": nets, "ports": ports, "instances": instances}
    netlist = guarded("netlist", netlist_step)

    # lef against the database
    def lef_step():
        lines = run_openroad(os.path.join(PROJECT, "scripts", "check_views_layout.tcl"), {"PMX_DB": database},
                             os.path.join(work, "layout.log"), arguments.threads)
        lef = check_lef(views, lines, report)
        if netlist:
            signals = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
            report(signals == netlist["ports"], f"lef signal pins {signals}, netlist port bits {netlist['ports']}")
    guarded("lef", lef_step)

    # gds
    def gds_step():
        names = gds_structures(os.path.join(views, "pmx.gds"))
        report("pmx" in names, f"gds: {len(names)} structures, top cell pmx {'found' if 'pmx' in names else 'absent'}")
    guarded("gds", gds_step)

    # constraints
    if netlist:
        guarded("sdc", lambda: check_constraints(views, netlist, report))

    # parasitics against the netlist
    for corner in CORNERS:
        def spef_step(corner=corner):
            count = spef_nets(os.path.join(views, f"pmx_{corner}.spef"))
            report(netlist is not None and count == netlist["nets"],
                   f"spef {corner}: {count} *D_NET, netlist {netlist['nets'] if netlist else 'unread'} nets")
        guarded(f"spef {corner}", spef_step)

    # liberty against flat timing
    print(f"tolerance {TOLERANCE_PS} ps on every model arc against flat timing without derates and port delays,"
          " as write_timing_model times the block", flush=True)
    for corner in arguments.corners:
        def liberty_step(corner=corner):
            spef = os.path.abspath(os.path.join(views, f"pmx_{corner}.spef"))
            lines = run_openroad(os.path.join(PROJECT, "scripts", "check_views_timing.tcl"),
                                 {"PMX_CORNER": corner, "PMX_DB": database, "PMX_SPEF": spef},
                                 os.path.join(work, f"timing_{corner}.log"), arguments.threads)
            flat = flat_arcs(lines, corner)
            model, _ = check_liberty(views, corner, flat, report)
            check_insertion(views, corner, model, report)
        guarded(f"liberty {corner}", liberty_step)

    print(f"logs in {work}")
    if failures:
        print("VIEWS FAIL: " + "; ".join(failures))
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"VIEWS FAIL: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)

#!/usr/bin/env python3
"""Opens the hand-off views in the tools that read them and holds them to the
final DEF and to the ports table of the interface document."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SIDES, SIGNAL_LAYERS, SUPPLY_LAYERS, Failures  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "sopot_tse"
CLOCKS = {"clk", "pclk"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
INTERFACES = [("requests", "req_"), ("payload", "pay_"), ("egress", "egr_"), ("APB", "apb_")]
DIRECTIONS = {"in": "input", "out": "output"}
TOLERANCE_UM = 0.001

OPENROAD_SCRIPT = r"""
source $::env(CHECK_ROOT)/flow/setup.tcl

# Abstract
if {$::env(CHECK_LEF) ne ""} {
    read_lef $tech_lef
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster $design_top]
    if {$master ne "NULL"} {
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        puts "lef-macro\t[$master getType]\t[expr {[$master getWidth] / double($dbu)}]\t[expr {[$master getHeight] / double($dbu)}]"
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            puts "lef-pin\t$name\t[$mterm getSigType]\t[$mterm getIoType]"
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    set layer [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
                    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
                    puts "lef-shape\t$name\t$layer\t[join $corners \t]"
                }
            }
        }
    }
}

# Timing models
proc libraries {} {
    set found {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
    return $found
}

foreach path $::env(CHECK_LIBS) {
    set before [libraries]
    if {[catch { read_liberty $path } message]} {
        puts "lib-error\t$path\tread_liberty stopped with [string map {\n { }} $message]"
        continue
    }
    set added [lmap library [libraries] { expr {$library in $before ? [continue] : $library} }]
    if {[llength $added] != 1} {
        puts "lib-error\t$path\t[llength $added] libraries read"
        continue
    }
    set cell [[lindex $added 0] find_liberty_cell $design_top]
    if {$cell eq "NULL"} {
        puts "lib-error\t$path\tno cell $design_top"
        continue
    }
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set bits [list $port]
        if {[$port has_members]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} { lappend bits [$members next] }
            $members finish
        }
        foreach bit $bits {
            puts "lib-port\t$path\t[$bit name]\t[sta::liberty_port_direction $bit]\t[sta::liberty_port_property $bit is_clock]"
        }
    }
    $ports finish
    # The clock tree paths of the clock pins have no related pin
    foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        set from [expr {$from eq "NULL" ? "-" : [$from name]}]
        puts "lib-arc\t$path\t$from\t[[$arcs to] name]\t[$arcs role]"
    }
}
puts "session-end"
"""

GDS_SCRIPT = r"""
import sys
import klayout.db as db
# klayout reads LEF, DEF and OASIS as well, so the stream header is tested first
if open(sys.argv[1], "rb").read(4) != bytes([0, 6, 0, 2]):
    sys.exit("not a GDSII stream")
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("gds-top\t%s\t%.4f\t%.4f\t%.4f\t%.4f" % (cell.name, box.left, box.bottom, box.right, box.top))
print("session-end")
"""


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return ["%s[%d]" % (base, index) for index in range(low, high + 1)]


def read_ports(path, failures):
    """Port bit -> (direction, clock) from the table of the Ports section."""
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.M | re.S)
    if not section:
        failures.append("%s: no Ports section" % path)
        return {}
    ports = {}
    rules = 0
    for line in section.group(1).splitlines():
        if re.fullmatch(r"=+( +=+)*", line.strip()):
            rules += 1
            continue
        if rules != 2 or not line.strip():
            continue
        match = re.match(r"``([^`]+)``\s+(in|out)\s+(\S+)\s", line)
        if not match:
            failures.append("%s: ports table row not understood: %s" % (path, line.strip()))
            continue
        for bit in bits(match.group(1)):
            ports[bit] = (DIRECTIONS[match.group(2)], match.group(3))
    if not ports:
        failures.append("%s: the ports table is empty" % path)
    return ports


def read_unread_inputs(path):
    config = tomllib.load(open(path, "rb"))
    names = []
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names += entry.get("names", [])
    return names


def read_def(path, failures):
    """Die box and pins, read up to the end of the PINS section."""
    die = None
    dbu = None
    pins = {}
    pin = None
    in_pins = False
    with open(path) as file:
        for line in file:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words = line.split()
                if words[:1] == ["-"]:
                    pin = {"use": "SIGNAL", "shapes": [], "at": None}
                    pins[words[1]] = pin
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    pin["shapes"].append((layer, int(x0), int(y0), int(x1), int(y1)))
                place = re.search(r"(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    pin["at"] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if dbu is None or die is None or len(die) != 4 or not pins:
        failures.append("%s: no units, die area or pins found" % path)
        return None
    placed = {}
    for name, pin in pins.items():
        if pin["at"] is None:
            failures.append("def: pin %s is not placed" % name)
            continue
        x, y, orient = pin["at"]
        shapes = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            corners = [orient_point(orient, px, py) for px, py in ((x0, y0), (x1, y1))]
            shapes.append((layer,
                           (x + min(c[0] for c in corners)) / dbu, (y + min(c[1] for c in corners)) / dbu,
                           (x + max(c[0] for c in corners)) / dbu, (y + max(c[1] for c in corners)) / dbu))
        placed[name] = {"use": pin["use"], "shapes": shapes}
    return {"die": [value / dbu for value in die], "pins": placed}


def orient_point(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def side_of(name):
    for pattern, side in SIDES:
        if re.match(pattern, name):
            return side
    return None


def edges(box, die):
    x0, y0, x1, y1 = box
    touched = []
    for edge, here, there in (("west", x0, die[0]), ("south", y0, die[1]), ("east", x1, die[2]), ("north", y1, die[3])):
        if abs(here - there) <= TOLERANCE_UM:
            touched.append(edge)
    return touched


def same_box(one, other):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(one, other))


def some(names):
    names = sorted(names)
    return ", ".join(names[:4]) + (" and %d more" % (len(names) - 4) if len(names) > 4 else "")


def run(command, environment, failures, label):
    try:
        done = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        failures.append("%s: could not run %s: %s" % (label, command[0], error))
        return None
    records = [line.split("\t") for line in done.stdout.splitlines() if "\t" in line or line == "session-end"]
    if done.returncode or ["session-end"] not in records:
        errors = ([line for line in done.stdout.splitlines() if "rror" in line] + done.stderr.strip().splitlines())[-3:]
        failures.append("%s: %s stopped (exit %d): %s" % (label, command[0], done.returncode, " | ".join(errors)))
        return None
    return records


def check_lef(records, design, ports, failures):
    macros = [record for record in records if record[0] == "lef-macro"]
    if not macros:
        failures.append("lef: no macro %s read" % TOP)
        return
    _, kind, width, height = macros[0]
    die = design["die"]
    failures.check(kind == "BLOCK", "lef: class %s, not BLOCK" % kind)
    failures.check(abs(float(width) - (die[2] - die[0])) <= TOLERANCE_UM and abs(float(height) - (die[3] - die[1])) <= TOLERANCE_UM,
                   "lef: size %s x %s um, die %.3f x %.3f um" % (width, height, die[2] - die[0], die[3] - die[1]))
    pins = {record[1]: (record[2], record[3]) for record in records if record[0] == "lef-pin"}
    shapes = {}
    for record in records:
        if record[0] == "lef-shape":
            shapes.setdefault(record[1], []).append((record[2], tuple(float(value) for value in record[3:7])))

    # Supply pins
    for name, use in SUPPLIES.items():
        if name not in pins:
            failures.append("lef: no supply pin %s" % name)
            continue
        failures.check(pins[name][0] == use, "lef: %s is %s, not %s" % (name, pins[name][0], use))
        layers = {layer for layer, _ in shapes.get(name, [])}
        failures.check(layers == set(SUPPLY_LAYERS), "lef: %s on %s, not %s" % (name, sorted(layers), SUPPLY_LAYERS))

    # Signal pins
    low, high = [int(layer[1:]) for layer in SIGNAL_LAYERS]
    missing = set(ports) - set(pins)
    failures.check(not missing, "lef: %d ports have no pin: %s" % (len(missing), some(missing)))
    extra = set(pins) - set(ports) - set(SUPPLIES)
    failures.check(not extra, "lef: %d pins are in no ports table row: %s" % (len(extra), some(extra)))
    for name, (use, direction) in sorted(pins.items()):
        if name not in ports:
            continue
        failures.check(direction == ports[name][0].upper(), "lef: %s is %s, not %s" % (name, direction, ports[name][0]))
        placed = design["pins"].get(name)
        if placed is None:
            failures.append("lef: pin %s is not in the DEF" % name)
            continue
        drawn = shapes.get(name, [])
        if len(drawn) != 1:
            failures.append("lef: pin %s has %d shapes" % (name, len(drawn)))
            continue
        layer, box = drawn[0]
        failures.check(re.fullmatch(r"M\d+", layer) is not None and low <= int(layer[1:]) <= high,
                       "lef: pin %s on %s, outside %s to %s" % (name, layer, *SIGNAL_LAYERS))
        touched = edges(box, design["die"])
        wanted = side_of(name)
        failures.check(touched == [wanted], "lef: pin %s is on the %s edge, not %s" % (
            name, " and ".join(touched) or "no", wanted))
        failures.check(len(placed["shapes"]) == 1 and placed["shapes"][0][0] == layer and same_box(placed["shapes"][0][1:], box),
                       "lef: pin %s at %s %s differs from the DEF" % (name, layer, box))


def check_gds(records, design, failures):
    tops = [record for record in records if record[0] == "gds-top"]
    failures.check([record[1] for record in tops] == [TOP], "gds: top cells %s, not %s" % ([record[1] for record in tops], TOP))
    for record in tops:
        box = [float(value) for value in record[2:6]]
        failures.check(same_box(box, design["die"]), "gds: %s spans %s, the die %s" % (record[1], box, design["die"]))


def check_lib(path, records, ports, unread, failures):
    label = os.path.basename(path)
    errors = [record for record in records if record[0] == "lib-error" and record[1] == path]
    for record in errors:
        failures.append("%s: %s" % (label, record[2]))
    if errors:
        return

    # Ports and clocks
    found = {record[2]: (record[3], record[4] == "1") for record in records if record[0] == "lib-port" and record[1] == path}
    missing = set(ports) - set(found)
    failures.check(not missing, "%s: %d ports missing: %s" % (label, len(missing), some(missing)))
    extra = set(found) - set(ports) - set(SUPPLIES)
    failures.check(not extra, "%s: %d ports are in no ports table row: %s" % (label, len(extra), some(extra)))
    for name, (direction, clock) in sorted(found.items()):
        if name not in ports:
            continue
        failures.check(direction == ports[name][0], "%s: %s is %s, not %s" % (label, name, direction, ports[name][0]))
        failures.check(clock == (name in CLOCKS), "%s: %s is %sdeclared a clock" % (label, name, "" if clock else "not "))

    # Arcs of the synchronous ports
    arcs = {}
    for record in records:
        if record[0] == "lib-arc" and record[1] == path:
            arcs.setdefault(record[3], set()).add((record[2], record[4]))
    for interface, prefix in INTERFACES:
        counts = {"setup": 0, "hold": 0, "Reg Clk to Q": 0}
        lacking = {}
        for name, (direction, clock) in sorted(ports.items()):
            if not name.startswith(prefix):
                continue
            if clock not in CLOCKS:
                failures.append("%s: %s belongs to %s but has clock %s in the ports table" % (label, name, interface, clock))
                continue
            if direction == "input" and any(name == entry or name.startswith(entry + "[") for entry in unread):
                continue
            for role in ["setup", "hold"] if direction == "input" else ["Reg Clk to Q"]:
                if (clock, role) in arcs.get(name, set()):
                    counts[role] += 1
                else:
                    lacking.setdefault((role, clock), []).append(name)
        for (role, clock), names in sorted(lacking.items()):
            failures.append("%s: %d %s ports have no %s arc from %s: %s" % (label, len(names), interface, role, clock, some(names)))
        print("%s: %s %d setup, %d hold, %d clock-to-output arcs" % (
            label, interface, counts["setup"], counts["hold"], counts["Reg Clk to Q"]))


# Clock-to-output of the fast model against the slow one
# Each model is written in a session with only its own corner's libraries.
# A session with both corners loaded gives the fast model the slow corner's
# clock latency, which hides hold misses in the integrating design. In the
# views of runs T10 and T11 every FF clock-to-output value is 0.50 to 0.64 of
# the SS value at the same load. The clk tree's mean insertion delay is 268 ps
# at SS and 174 ps at FF (integration notes, clock tree section): a fast
# model that kept the SS latency, with the rest of each arc at FF speed,
# would read about 0.79 on egr_tvalid at the smallest load, and one with
# every arc at SS would read 1.0. Those two figures are arithmetic from the
# committed views, not from a model written that way.
FAST_TO_SLOW_LIMIT = 0.75

LIBERTY_TOKEN = re.compile(r'\s*(?:(?P<close>\})|(?P<name>\w+)\s*\((?P<args>[^)]*)\)\s*(?P<end>[{;])'
                           r'|(?P<key>\w+)\s*:\s*(?P<value>[^;]*);)')


def read_liberty_groups(path, failures):
    """The Liberty file as nested groups: [kind, args, attributes, children]."""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    root = ["file", "", {}, []]
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                failures.append("%s: Liberty text not understood near: %s" % (os.path.basename(path), rest[:60]))
                return None
            break
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                failures.append("%s: unbalanced braces" % os.path.basename(path))
                return None
            stack.pop()
        elif match.group("name") and match.group("end") == "{":
            group = [match.group("name"), match.group("args").strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("name"):
            stack[-1][2].setdefault(match.group("name"), []).append(match.group("args"))
        else:
            stack[-1][2][match.group("key")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        failures.append("%s: unbalanced braces" % os.path.basename(path))
        return None
    return root


def clock_to_output(path, failures):
    """(pin, clock, table) -> (load index, values) of every clock-to-output arc of the block."""
    label = os.path.basename(path)
    root = read_liberty_groups(path, failures)
    if root is None:
        return None
    cells = [cell for library in root[3] if library[0] == "library"
             for cell in library[3] if cell[0] == "cell" and cell[1] == TOP]
    if len(cells) != 1:
        failures.append("%s: %d cells %s" % (label, len(cells), TOP))
        return None
    # A bus holds its bits as pins
    pins = [group for group in cells[0][3] if group[0] == "pin"]
    pins += [pin for bus in cells[0][3] if bus[0] == "bus" for pin in bus[3] if pin[0] == "pin"]
    arcs = {}
    for pin in pins:
        for timing in pin[3]:
            if timing[0] != "timing" or timing[2].get("timing_type") != "rising_edge":
                continue
            clock = timing[2].get("related_pin", "-")
            for table in ("cell_rise", "cell_fall"):
                found = [group for group in timing[3] if group[0] == table]
                try:
                    index = found[0][2]["index_1"][0].strip().strip('"')
                    values = [float(value) for value in found[0][2]["values"][0].strip().strip('"').split(",")]
                except (IndexError, KeyError, ValueError):
                    failures.append("%s: %s from %s has no readable %s table" % (label, pin[1], clock, table))
                    continue
                arcs[(pin[1], clock, table)] = (index, values)
    if not arcs:
        failures.append("%s: no clock-to-output arcs" % label)
    return arcs


def check_corners(slow_path, fast_path, failures):
    slow = clock_to_output(slow_path, failures)
    fast = clock_to_output(fast_path, failures)
    if not slow or not fast:
        return
    labels = (os.path.basename(slow_path), os.path.basename(fast_path))
    failures.check(set(slow) == set(fast), "%s and %s: the clock-to-output arcs differ (%d and %d)" % (
        *labels, len(slow), len(fast)))
    ratios = []
    for key in sorted(set(slow) & set(fast)):
        (slow_index, slow_values), (fast_index, fast_values) = slow[key], fast[key]
        if slow_index != fast_index or len(slow_values) != len(fast_values):
            failures.append("%s and %s: %s from %s has different %s load points" % (*labels, key[0], key[1], key[2]))
            continue
        for slow_value, fast_value in zip(slow_values, fast_values):
            if slow_value <= 0:
                failures.append("%s: %s from %s has a %s value of %g" % (labels[0], key[0], key[1], key[2], slow_value))
                continue
            ratios.append((fast_value / slow_value, key))
    if not ratios:
        return
    over = [(ratio, key) for ratio, key in ratios if ratio > FAST_TO_SLOW_LIMIT]
    worst = max(ratios)
    if over:
        names = {"%s from %s" % (key[0], key[1]) for _, key in over}
        failures.append("%s clock-to-output is not faster than %s: %d values above %.2f of the slow ones, worst %.2f "
                        "(%s %s from %s), on %s" % (labels[1], labels[0], len(over), FAST_TO_SLOW_LIMIT, worst[0],
                                                    worst[1][0], worst[1][2], worst[1][1], some(names)))
    print("%s against %s: clock-to-output %.2f to %.2f of the slow values over %d arcs (limit %.2f)" % (
        labels[1], labels[0], min(ratios)[0], worst[0], len(slow), FAST_TO_SLOW_LIMIT))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, the floorplan the views must match")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--corners", nargs=2, metavar=("SLOW", "FAST"),
                        help="SS and FF timing models: the FF clock-to-output must be well below the SS one")
    parser.add_argument("--ports", default=os.path.join(ROOT, "doc/interface.rst"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff/sopot_tse.toml"))
    parser.add_argument("--expect-fail", metavar="TEXT", help="a bad case: pass only if a failure names TEXT")
    args = parser.parse_args()

    failures = Failures()
    paths = [path for path in [args.ports, args.config, args.def_path, args.lef, args.gds, *args.lib,
                               *(args.corners or [])] if path]
    for path in paths:
        failures.check(os.path.isfile(path), "%s: no such file" % path)
    if not (args.lef or args.gds or args.lib or args.corners):
        failures.append("nothing to check: give --lef, --gds, --lib or --corners")

    if not failures:
        ports = read_ports(args.ports, failures)
        unread = read_unread_inputs(args.config)
        design = read_def(args.def_path, failures)
        environment = dict(os.environ, CHECK_ROOT=ROOT, CHECK_LEF=os.path.abspath(args.lef) if args.lef else "",
                           CHECK_LIBS=" ".join(os.path.abspath(path) for path in args.lib))
        with tempfile.TemporaryDirectory() as folder:
            script = os.path.join(folder, "views.tcl")
            open(script, "w").write(OPENROAD_SCRIPT)
            read = None
            if args.lef or args.lib:
                read = run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", script],
                           environment, failures, "openroad")
            drawn = None
            if args.gds:
                drawn = run([os.environ.get("PYTHON_EXE", "python3"), "-c", GDS_SCRIPT, args.gds],
                            environment, failures, "klayout")
        if design and read is not None:
            if args.lef:
                check_lef(read, design, ports, failures)
            for path in args.lib:
                check_lib(os.path.abspath(path), read, ports, unread, failures)
        if design and drawn is not None:
            check_gds(drawn, design, failures)
        if args.corners:
            check_corners(*args.corners, failures)

    for failure in failures:
        print("FAIL " + failure)
    if args.expect_fail:
        caught = any(args.expect_fail in failure for failure in failures)
        print("check_views: bad case %s" % ("caught" if caught else "NOT caught"))
        return 0 if caught else 1
    print("check_views: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst interface arcs of the block's Liberty views, and what moved.

Reads one or more Liberty views of the block written by flow/views.tcl and
prints, for each interface (ports by prefix), the largest setup and hold
over its inputs and the longest and shortest clock-to-output over its
outputs at one load (linear interpolation in the load index). With --before,
it also prints the same figures of an older view and the arcs that moved
most. It stops with an error on a view it cannot read: a pin with a timing
group it does not know, a table without values, or views whose pins or
arcs differ.
"""

import argparse
import re
import sys

INTERFACES = [
    ("requests", "req_"),
    ("payload", "pay_"),
    ("egress", "egr_"),
    ("APB", "apb_"),
    ("scan", "scan_"),
]
CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
TREE_PATHS = {"max_clock_tree_path": "tree_max", "min_clock_tree_path": "tree_min"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
TRANSITION_TABLES = ("rise_transition", "fall_transition")


class LibertyError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text)]


def read_arcs(path):
    """Returns {(pin, related_pin, kind): {table: (index_1, values)}}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    arcs = {}
    pin = None
    arc = None
    table = None
    index = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
        if match and pin is None:
            pin, pin_depth = match.group(1), depth
        elif text.startswith("timing()") and pin is not None:
            arc, timing_depth = {"related_pin": None, "type": None, "tables": {}}, depth
        elif arc is not None and text.startswith("related_pin"):
            arc["related_pin"] = text.split('"')[1]
        elif arc is not None and text.startswith("timing_type"):
            arc["type"] = text.split(":")[1].strip(" ;")
        elif arc is not None and re.match(r"\w+\(\w+\)\s*\{", text):
            table, table_depth, index = text.split("(")[0], depth, None
        elif table is not None and text.startswith("index_1"):
            index = numbers(text[len("index_1"):])
        elif table is not None and text.startswith("values"):
            values = numbers(text[len("values"):])
            if not values:
                raise LibertyError(f"{path}:{number}: table {table} without values")
            arc["tables"][table] = (index, values)
        depth += text.count("{") - text.count("}")
        if table is not None and depth <= table_depth:
            table = None
        if arc is not None and depth <= timing_depth:
            if arc["type"] is None or (arc["related_pin"] is None and arc["type"] not in TREE_PATHS):
                raise LibertyError(f"{path}:{number}: timing group of {pin} without type or related pin")
            for name in arc["tables"]:
                if name not in DELAY_TABLES + CONSTRAINT_TABLES + TRANSITION_TABLES:
                    raise LibertyError(f"{path}:{number}: unknown table {name} on {pin}")
            key = (pin, arc["related_pin"], arc["type"])
            if key in arcs:
                raise LibertyError(f"{path}:{number}: second {arc['type']} arc of {pin}")
            arcs[key] = arc["tables"]
            arc = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if not arcs:
        raise LibertyError(f"{path}: no timing arcs read")
    return arcs


def at_load(index, values, load):
    if index is None or len(values) == 1:
        if len(values) != 1:
            raise LibertyError("a table with several values and no index")
        return values[0]
    if len(index) != len(values):
        raise LibertyError("a table whose index and values differ in length (two-index tables are not read)")
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    x0, x1 = index[low], index[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def arc_figures(arcs, load):
    """Returns {(pin, kind): value}, kind one of setup, hold, c2q_max, c2q_min."""
    figures = {}
    for (pin, _related, kind), tables in arcs.items():
        if kind in CONSTRAINTS:
            values = [at_load(*tables[name], load) for name in CONSTRAINT_TABLES if name in tables]
            if not values:
                raise LibertyError(f"{kind} arc of {pin} without constraint tables")
            figures[(pin, CONSTRAINTS[kind])] = max(values)
        elif kind == "rising_edge":
            values = [at_load(*tables[name], load) for name in DELAY_TABLES if name in tables]
            if not values:
                raise LibertyError(f"clock-to-output arc of {pin} without delay tables")
            figures[(pin, "c2q_max")] = max(values)
            figures[(pin, "c2q_min")] = min(values)
        elif kind in TREE_PATHS:
            values = [at_load(*tables[name], load) for name in DELAY_TABLES if name in tables]
            if not values:
                raise LibertyError(f"{kind} of {pin} without delay tables")
            pick = max if kind == "max_clock_tree_path" else min
            figures[(pin, TREE_PATHS[kind])] = pick(values)
        else:
            raise LibertyError(f"arc type {kind} on {pin} is not read")
    return figures


def interface_of(pin):
    for name, prefix in INTERFACES:
        if pin.startswith(prefix):
            return name
    return None


def worst(figures):
    table = {}
    for (pin, kind), value in figures.items():
        interface = interface_of(pin)
        if interface is None:
            continue
        row = table.setdefault(interface, {})
        pick = min if kind == "c2q_min" else max
        row[kind] = value if kind not in row else pick(row[kind], value)
    return table


def print_tree(figures):
    for (pin, kind), value in sorted(figures.items()):
        if kind in TREE_PATHS.values():
            print(f"  {pin} {kind} {value:.1f}")


def print_table(title, table):
    print(title)
    print(f"{'Interface':10} {'Setup':>8} {'Hold':>8} {'C2Q max':>8} {'C2Q min':>8}")
    for name, _prefix in INTERFACES:
        row = table.get(name, {})
        cells = [f"{row[k]:8.1f}" if k in row else f"{'-':>8}" for k in ("setup", "hold", "c2q_max", "c2q_min")]
        print(f"{name:10} {' '.join(cells)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib", help="the view to read")
    parser.add_argument("--before", help="an older view of the same block to compare with")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF (default 5)")
    parser.add_argument("--moved", type=int, default=8, help="how many of the arcs that moved most to list")
    args = parser.parse_args()
    try:
        after = arc_figures(read_arcs(args.lib), args.load)
        print_table(f"{args.lib} at {args.load:g} fF (ps)", worst(after))
        print("Clock tree paths (ps):")
        print_tree(after)
        if args.before:
            before = arc_figures(read_arcs(args.before), args.load)
            if set(before) != set(after):
                only = sorted(set(before) ^ set(after))
                raise LibertyError(f"the views have different arcs, first {only[:4]}")
            print()
            print_table(f"{args.before} at {args.load:g} fF (ps)", worst(before))
            print("Clock tree paths (ps):")
            print_tree(before)
            moves = sorted(((after[key] - before[key], key) for key in after), key=lambda item: -abs(item[0]))
            print()
            print(f"Arcs that moved most (after minus before, ps), of {len(moves)}:")
            for delta, (pin, kind) in moves[:args.moved]:
                print(f"  {pin:18} {kind:8} {before[(pin, kind)]:8.1f} -> {after[(pin, kind)]:8.1f}  {delta:+7.1f}")
            kinds = {}
            for delta, (_pin, kind) in moves:
                kinds.setdefault(kind, []).append(delta)
            for kind, deltas in sorted(kinds.items()):
                print(f"  {kind:8} mean {sum(deltas) / len(deltas):+6.1f}, range {min(deltas):+6.1f} to {max(deltas):+6.1f}")
    except (LibertyError, OSError, ValueError) as error:
        print(f"lib_arcs: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

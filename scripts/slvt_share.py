#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""
import argparse
import re
import sys

FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_in_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_in_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def count(masters):
    flavours = {"L": 0, "R": 0, "SL": 0}
    for master in masters:
        match = FLAVOUR.match(master)
        if match and not master.startswith(PHYSICAL):
            flavours[match.group(1)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a .def or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=0.25)
    args = parser.parse_args()

    text = open(args.design).read()
    if args.design.endswith(".def"):
        masters = masters_in_def(text)
    else:
        masters = masters_in_verilog(text)
    flavours = count(masters)
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_share: no standard cells in {args.design}")
        return 1

    share = flavours["SL"] / total
    print(f"cells {total}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    print(f"SLVT share {100 * share:.1f}% (limit {100 * args.limit:.0f}%)")
    if share > args.limit:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

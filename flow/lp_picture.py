#!/usr/bin/env python3
"""Picture of release 1.2 with its synthesis clock gates marked.

Runs flow/block_picture.py, with which the 1.0 and 1.1 pictures are drawn
and which release 1.2 leaves unchanged, with two of its texts replaced in
this process only: the marked cells' legend reads "synthesis clock gate",
and they are drawn in black, which no unit uses, where 1.1's ECO cells are
red like the egress. It stops if either text is not found once. The
arguments are block_picture.py's: the DEF, the PNG and --mark with the
file of gate names.
"""
import os
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "block_picture.py")
REPLACEMENTS = (
    ('"ECO cell (%d)"', '"synthesis clock gate (%d)"'),
    ("MARKED = 0xe41a1c", "MARKED = 0x000000"),
)

with open(SCRIPT) as handle:
    text = handle.read()
for old, new in REPLACEMENTS:
    if text.count(old) != 1:
        raise SystemExit(f"lp_picture: {old} is not found once in {SCRIPT}")
    text = text.replace(old, new)
sys.argv[0] = SCRIPT
exec(compile(text, SCRIPT, "exec"), {"__name__": "__main__", "__file__": SCRIPT})

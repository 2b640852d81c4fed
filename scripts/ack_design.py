#!/usr/bin/env python3
"""design.json of the patched tree, with its paths taken from the project's root."""
import json
import sys

tree, output = sys.argv[1], sys.argv[2]
design = json.load(open(f"{tree}/design.json"))
design["files"] = [f"{tree}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{tree}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{tree}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{tree}/{design['model']}"
with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

#!/usr/bin/env python3
# ======================================================================
# eco_design.py
# Design description of the patched copy
# ======================================================================

import json
import sys
from pathlib import Path

tree, output = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads((tree / "design.json").read_text())


def moved(name):
    return str(tree / name)


# Sources, bench and cases come from the copy. Constraints stay the
# release's, since the ECO changes no port, clock or budget.
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
cases = moved("tests/cases") + "/"
bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
design["spec"] = "doc/spec.rst"
design["model"] = moved(design["model"])

for name in design["files"] + bench["files"] + [design["model"]]:
    if not Path(name).is_file():
        sys.exit(f"eco_design: missing {name}")

output.write_text(json.dumps(design, indent=2) + "\n")

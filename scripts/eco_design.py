#!/usr/bin/env python3
"""Rewrites a copied design file so that its sources are named from the project root."""

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("copy", help="folder that holds the sources and their design.json")
parser.add_argument("--out", help="write the design file here and leave the folder's own unchanged")
args = parser.parse_args()

copy = args.copy
path = Path(copy) / "design.json"
design = json.loads(path.read_text())
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not Path(name).is_file():
        sys.exit(f"{name} is missing from the copy")
out = Path(args.out) if args.out else path
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(json.dumps(design, indent=2) + "\n")

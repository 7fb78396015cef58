#!/usr/bin/env python3
"""Rewrites a copied design file so that its sources are named from the project root."""

import json
import sys
from pathlib import Path

copy = sys.argv[1]
path = Path(copy) / "design.json"
design = json.loads(path.read_text())
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
for name in design["files"] + design["bench"]["files"]:
    if not Path(name).is_file():
        sys.exit(f"{name} is missing from the copy")
path.write_text(json.dumps(design, indent=2) + "\n")

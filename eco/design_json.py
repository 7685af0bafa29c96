#!/usr/bin/env python3
"""Write the design description of the patched copy with its paths from the project's root."""
import json
import os
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    copy = os.path.join(folder, path)
    if not os.path.exists(copy):
        sys.exit(f"design_json: {copy} is missing from the patched copy")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")

#!/usr/bin/env python3
"""RTL file list of one level, from its design description."""

import glob
import json
import sys

level = sys.argv[1]
with open(f"designs/{level}.json") as handle:
    design = json.load(handle)

files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"rtl_files: {pattern} matches no file")
    files.extend(matches)
print(" ".join(files))

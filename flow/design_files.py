#!/usr/bin/env python3
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)

print(" ".join(design["files"]))

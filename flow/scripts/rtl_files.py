#!/usr/bin/env python3
"""RTL file list for synthesis."""
import argparse
import glob
import json
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--top", help="keep only the files under this module")
args = parser.parse_args()

# Take the RTL part of the design's file list, else every file under rtl/
files = []
if os.path.exists("design.json"):
    with open("design.json") as handle:
        files = [name for name in json.load(handle).get("files", []) if name.startswith("rtl/")]
if not files:
    files = sorted(glob.glob("rtl/*.sv"))

# Walk the hierarchy, so a level's stamp follows only its own modules
if args.top:
    defined = {}
    bodies = {}
    for name in files:
        with open(name) as handle:
            text = re.sub(r"//.*", "", handle.read())
        for module in re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M):
            defined[module] = name
        bodies[name] = text
    if args.top not in defined:
        raise SystemExit(f"rtl_files: no module {args.top}")
    keep = []
    pending = [args.top]
    while pending:
        name = defined[pending.pop()]
        if name in keep:
            continue
        keep.append(name)
        used_names = re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", bodies[name], re.M)
        used_names += re.findall(r"\b(\w+)::", bodies[name])
        for used in used_names:
            if used in defined and defined[used] not in keep:
                pending.append(used)
    files = [name for name in files if name in keep]
print(" ".join(files))

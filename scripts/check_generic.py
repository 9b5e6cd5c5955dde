#!/usr/bin/env python3
"""Fails when a file of the shared flow names an object of the block."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from ports import module_ports  # noqa: E402

MAX_SHOWN = 20


# NAMES OF THE BLOCK
# The top, every module of the RTL, every instance that the RTL places, the
# macros and the ports of the top.
def block_names(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    top = design["top"]
    texts = {}
    for path in design["files"]:
        with open(path) as handle:
            texts[path] = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = set()
    for text in texts.values():
        modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    masters = modules | set(design.get("macros") or [])
    names = {top: "top"}
    for name in modules:
        names[name] = "module"
    for name in design.get("macros") or []:
        names[name] = "macro"
    for text in texts.values():
        for master, instance in re.findall(r"\b(\w+)\s*(?:#\s*\(.*?\)\s*)?\b(\w+)\s*\(\s*\.", text, re.S):
            if master in masters and instance not in names:
                names[instance] = f"instance of {master}"
    top_file = next((path for path, text in texts.items() if re.search(r"\bmodule\s+" + top + r"\b", text)), None)
    if top_file is None:
        sys.exit(f"check_generic: no file of {design_path} holds module {top}")
    for _, _, name in module_ports(top_file, top):
        names[name] = "port"
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    names = block_names(args.design)
    pattern = re.compile(r"(?<![\w$.{/])(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
    found = []
    for path in args.files:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                for match in pattern.finditer(line):
                    found.append(f"{path}:{number}: {match.group(1)} ({names[match.group(1)]}): {line.strip()[:90]}")
    print(f"check_generic: {len(names)} names of the block looked for in {len(args.files)} files")
    for line in found[:MAX_SHOWN]:
        print(f"MISS {line}")
    if found:
        print(f"check_generic: {len(found)} lines name the block")
        return 1
    print("check_generic: no file of the flow names the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())

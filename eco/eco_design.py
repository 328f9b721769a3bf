#!/usr/bin/env python3
"""design.json of a patched copy of rtl/ and tb/: its files and runs, every other field as the project's."""

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/")


def moved(path, source):
    if not path.startswith(COPIED):
        return path
    return f"{source}/{path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("source", help="folder of the patched copy, as the project's root names it")
    parser.add_argument("output", help="design.json to write")
    args = parser.parse_args()

    source = args.source.rstrip("/")
    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, source) for path in bench[key]]

    runs = os.path.join(source, "tb", "runs.txt")
    if not os.path.exists(runs):
        sys.exit(f"no {runs}")
    with open(runs) as handle:
        bench["plusargs"] = [line.strip() for line in handle if line.strip()]
    if not bench["plusargs"]:
        sys.exit(f"{runs} holds no run")

    missing = [path for path in design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
               if not os.path.exists(path)]
    if missing:
        sys.exit("missing from the copy: " + " ".join(missing))

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""design.json of the patched copy, with every path into the copy."""
import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: design_json.py COPY")
    copy = sys.argv[1].rstrip("/")
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(copy, path)
        if not os.path.exists(target):
            raise SystemExit("design_json.py: %s is not in the copy" % target)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench reads its cases from tests/cases unless told otherwise
    cases = os.path.join(copy, "tests", "cases")
    bench["plusargs"] = [entry + " +cases=" + cases for entry in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()

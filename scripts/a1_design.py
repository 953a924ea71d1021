#!/usr/bin/env python3
"""Write stepping A1's design description: design.json with its RTL, bench
and model taken from the patched copy in FOLDER, and the bench's directed
run of the credit overflow flags added to its runs.

    a1_design.py design.json FOLDER > FOLDER/design.json
"""
import json
import sys

# The sign-off allows twelve runs, which A0 takes, so the flags' directed
# test runs after the register test, in the same run
A1_RUNS = {"+test=registers": "+test=registers +then=overflow"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: a1_design.py design.json FOLDER")
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        if not (path.startswith("rtl/") or path.startswith("tb/")):
            sys.exit(f"a1_design: {path} is neither in rtl/ nor in tb/")
        return f"{folder}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    runs = design["bench"]["plusargs"]
    for run, extended in A1_RUNS.items():
        if runs.count(run) != 1:
            sys.exit(f"a1_design: design.json has {runs.count(run)} runs {run}")
        runs[runs.index(run)] = extended
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the 384-sample derivative's design description: stepping A1's
description (design.json with A1's bench run) with its RTL, bench and model
taken from the derivative's patched copy in FOLDER, the line store's 1 KB
macro in place of the 2 KB one, and the derivative's flow settings.

    d384_design.py A1_DESIGN.json A1_FOLDER FOLDER > FOLDER/design.json
"""
import json
import sys

MACRO_A1 = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
FLOW = {"config": "flow/cmpr_384/config.tcl", "sdc": ["constraints/cmpr_384/cmpr_func.sdc"]}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: d384_design.py A1_DESIGN.json A1_FOLDER FOLDER")
    source, a1_folder, folder = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        prefix = a1_folder + "/"
        if not path.startswith(prefix):
            sys.exit(f"d384_design: {path} is not in {a1_folder}")
        return folder + "/" + path[len(prefix):]

    # Take the RTL files from the copy's own list, which adds the local
    # block selection to A1's
    with open(f"{folder}/rtl/cmpr.f") as handle:
        listed = [line.split("//")[0].strip() for line in handle]
    design["files"] = [f"{folder}/{path}" for path in listed if path]
    if any(not path.startswith(f"{folder}/rtl/") for path in design["files"]):
        sys.exit(f"d384_design: {folder}/rtl/cmpr.f names a file outside rtl/")
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    if design["macros"] != [MACRO_A1]:
        sys.exit(f"d384_design: A1's macros are {design['macros']}, not [{MACRO_A1}]")
    design["macros"] = [MACRO]
    design["flow"] = FLOW
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Rice coder cone from copy to chosen"""
import re
import sys

FIRST = "// Sum quotients in groups of four for every k"
AFTER = "// Emit one residual a cycle"
STAGES = 2


def fail(text):
    sys.exit("cone: " + text)


def find_once(lines, text):
    places = [number for number, line in enumerate(lines) if line.strip() == text]
    if len(places) != 1:
        fail(f"'{text}' found {len(places)} times, expected once")
    return places[0]


def main(rtl_path, cone_path):
    with open(rtl_path) as handle:
        lines = handle.read().splitlines()

    # Take the section and the module constants ahead of it
    first = find_once(lines, FIRST)
    after = find_once(lines, AFTER)
    if after <= first:
        fail("the section markers are out of order")
    constants = [line for line in lines[:first] if line.strip().startswith("localparam")]
    section = lines[first:after]

    # Drop the stage clock gates and note their gated clocks
    clocks = []
    kept = []
    number = 0
    while number < len(section):
        line = section[number]
        if line.strip().startswith("cmpr_clock_gate "):
            end = number
            while section[end].strip() != ");":
                end += 1
                if end == len(section):
                    fail("a clock gate instance has no end")
            gate = "\n".join(section[number:end + 1])
            match = re.search(r"\.gated_clk\s*\(\s*(\w+)\s*\)", gate)
            if not match:
                fail("a clock gate instance has no gated_clk")
            clocks.append(match.group(1))
            number = end + 1
            continue
        kept.append(line)
        number += 1
    if len(clocks) != STAGES:
        fail(f"{len(clocks)} clock gates in the section, expected {STAGES}")

    # Drop the declarations of the gated clocks
    declarations = [f"logic {clock};" for clock in clocks]
    removed = [line for line in kept if line.strip() in declarations]
    if len(removed) != STAGES:
        fail(f"{len(removed)} gated clock declarations, expected {STAGES}")
    kept = [line for line in kept if line.strip() not in declarations]

    # Turn each stage register into wires
    cone = []
    stages = 0
    moved = 0
    inside = False
    for line in kept:
        match = re.fullmatch(r"(\s*)always_ff @\(posedge (\w+)\) begin", line)
        if match:
            if match.group(2) not in clocks:
                fail(f"a register on {match.group(2)}, which is no stage clock")
            cone.append(f"{match.group(1)}always_comb begin")
            inside = True
            stages += 1
            continue
        if inside:
            if line.strip() == "end":
                inside = False
                cone.append(line)
                continue
            move = re.fullmatch(r"(\s*)(\w+) <= (\w+);", line)
            if not move:
                fail(f"a stage register holds more than a copy: {line.strip()}")
            cone.append(f"{move.group(1)}{move.group(2)} = {move.group(3)};")
            moved += 1
            continue
        cone.append(line)
    if stages != STAGES:
        fail(f"{stages} stage registers, expected {STAGES}")

    # Check that no register, clock or gate is left
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(cone))
    for word in ["always_ff", "always_latch", "posedge", "negedge", "cmpr_clock_gate"] + clocks:
        if re.search(rf"\b{word}\b", text):
            fail(f"'{word}' is left in the cone")

    with open(cone_path, "w") as handle:
        handle.write(f"// Cone of {rtl_path} from the copy to chosen\n\n")
        handle.write("\n".join(constants) + "\n\n")
        handle.write(text + "\n")
    print(f"cone: {len(section)} lines of {rtl_path}, {STAGES} clock gates dropped, "
          f"{stages} stages of {moved} registers made wires")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: cmpr_rice_cone.py RTL_FILE CONE_FILE")
    main(sys.argv[1], sys.argv[2])

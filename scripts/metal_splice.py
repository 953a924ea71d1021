#!/usr/bin/env python3
"""Splice the wires that the held routing made into the edited design.

    metal_splice.py START.def EDITED.def ROUTED.def FOLDER OUT.def

FOLDER holds changed_nets.txt and branches.txt from the metal-only stage.
A changed net that was routed whole takes its wire from ROUTED.def; a net
that gains pins keeps its wire and takes its branch's wire as new paths.
Every other net must carry the same wire in EDITED.def as in START.def.
"""
import re
import sys


def read_nets(path):
    """Return the DEF's lines and a dict of net name -> (first, last) line."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    nets = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            first = number
        if name is not None and line.rstrip().endswith(";"):
            nets[name] = (first, number)
            name = None
    if not inside:
        sys.exit(f"splice: {path} has no NETS section")
    return lines, nets


def block(lines, span):
    return "\n".join(lines[span[0]:span[1] + 1])


def wiring(text):
    """Split a net's block into its head and its routing paths."""
    body = text.rstrip()
    if not body.endswith(";"):
        sys.exit(f"splice: a net's block does not end with ';': {body[:80]}")
    body = body[:-1].rstrip()
    at = body.find("+ ROUTED ")
    if at < 0:
        return body, ""
    return body[:at].rstrip(), body[at + len("+ ROUTED "):].strip()


def clip(paths, layer, segment):
    """Drop or cut the wires of a branch that run along its net's segment on
    the segment's own track, since the segment already covers them."""
    x0, y0, x1, y1 = segment
    horizontal = x1 - x0 >= y1 - y0
    width = (y1 - y0) if horizontal else (x1 - x0)
    centre = (y0 + y1) // 2 if horizontal else (x0 + x1) // 2
    low = (x0 if horizontal else y0) + width // 2
    high = (x1 if horizontal else y1) - width // 2
    kept = []
    dropped = 0
    for path in re.split(r"\s*\bNEW\s+", paths.strip()):
        match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", path.strip())
        if not match or match.group(1) != layer:
            kept.append(path.strip())
            continue
        ax, ay = int(match.group(2)), int(match.group(3))
        bx = ax if match.group(4) == "*" else int(match.group(4))
        by = ay if match.group(5) == "*" else int(match.group(5))
        on_track = (ay == by == centre) if horizontal else (ax == bx == centre)
        if not on_track:
            kept.append(path.strip())
            continue
        start, end = sorted((ax, bx) if horizontal else (ay, by))
        if end <= low or start >= high:
            kept.append(path.strip())
            continue
        dropped += 1
        for part_start, part_end in ((start, low), (high, end)):
            if part_end <= part_start:
                continue
            if horizontal:
                kept.append(f"{layer} ( {part_start} {centre} ) ( {part_end} * )")
            else:
                kept.append(f"{layer} ( {centre} {part_start} ) ( * {part_end} )")
    return "\n      NEW ".join(kept), dropped


def read_list(path):
    with open(path) as handle:
        return [line.split(None, 1) for line in handle.read().strip().split("\n") if line.strip()]


def tcl_word(text):
    text = text.strip()
    if text.startswith("{"):
        end = text.index("}")
        return text[1:end], text[end + 1:]
    parts = text.split(None, 1)
    return parts[0], (parts[1] if len(parts) > 1 else "")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    start_path, edited_path, routed_path, folder, out_path = sys.argv[1:]
    start_lines, start_nets = read_nets(start_path)
    edited_lines, edited_nets = read_nets(edited_path)
    routed_lines, routed_nets = read_nets(routed_path)

    changed = set()
    for entry in read_list(f"{folder}/changed_nets.txt"):
        name, _ = tcl_word(" ".join(entry))
        changed.add(name)
    branches = {}
    for entry in read_list(f"{folder}/branches.txt"):
        name, rest = tcl_word(" ".join(entry))
        fields = rest.split()
        if len(fields) != 6:
            sys.exit(f"splice: branches.txt has an unreadable line for {name}")
        branches[name] = (fields[0], fields[1], [int(value) for value in fields[2:]])

    # Every net that no edit changed carries the start's wire
    for name, span in edited_nets.items():
        if name in changed:
            continue
        if name not in start_nets:
            sys.exit(f"splice: {name} is not in the start")
        if block(edited_lines, span) != block(start_lines, start_nets[name]):
            sys.exit(f"splice: {name} differs from the start, though no edit changed it")
    print(f"splice: {len(edited_nets) - len(changed)} nets as the start has them")

    # Each changed net's wire
    replaced = {}
    for name in sorted(changed):
        if name not in edited_nets:
            sys.exit(f"splice: changed net {name} is not in the edited design")
        head, paths = wiring(block(edited_lines, edited_nets[name]))
        if name in branches:
            branch, layer, segment = branches[name]
            if branch not in routed_nets:
                sys.exit(f"splice: branch {branch} of {name} was not routed")
            _, branch_paths = wiring(block(routed_lines, routed_nets[branch]))
            if not branch_paths:
                sys.exit(f"splice: branch {branch} of {name} has no wire")
            branch_paths, dropped = clip(branch_paths, layer, segment)
            if dropped:
                print(f"splice: {dropped} wires of {branch} on {name}'s segment dropped or cut")
            paths = f"{paths}\n      NEW {branch_paths}" if paths else branch_paths
            kind = f"keeps its wire, with {branch}'s"
        else:
            if name not in routed_nets:
                sys.exit(f"splice: {name} was not routed")
            routed_head, paths = wiring(block(routed_lines, routed_nets[name]))
            pins = len(re.findall(r"\( *\S+ +\S+ *\)", routed_head))
            if not paths and pins >= 2:
                sys.exit(f"splice: {name} has no wire after routing")
            kind = "routed whole" if paths else "left with one pin and no wire"
        text = f"{head}\n      + ROUTED {paths} ;" if paths else f"{head} ;"
        replaced[edited_nets[name]] = text
        print(f"splice: {name} {kind}")

    # Write the design with the new wires
    output = []
    number = 0
    spans = sorted(replaced)
    while number < len(edited_lines):
        if spans and number == spans[0][0]:
            span = spans.pop(0)
            output.append(replaced[span])
            number = span[1] + 1
            continue
        output.append(edited_lines[number])
        number += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(replaced)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()

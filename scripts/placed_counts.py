"""Cells of each finished level by what added them: synthesis, clock tree, hold repair, other repair, port
buffers and ties. Fillers, taps and decaps are left out, and other is what remains, net of cells that repair
removed or remapped. Usage: placed_counts.py BUILD [STAGE]"""
import re
import sys

build = sys.argv[1]
stage = sys.argv[2] if len(sys.argv) > 2 else "8_finish"
levels = ["gcb_tile", "gcb_finder", "laredo_gcb"]
kinds = [("clock tree", re.compile(r"^clk(buf|load|inv)")),
         ("hold", re.compile(r"^hold")),
         ("repair", re.compile(r"^(rebuffer|load_slew|max_length|split|wire|fanout|place)\d")),
         ("ports", re.compile(r"^(port_buffer|input|output)\d"))]


def synthesized_ties(level):
    return len(re.findall(r"^\s*TIE(HI|LO)x1_ASAP7\w*\s", open(f"{build}/{level}/1_synth.v").read(), re.M))


def synthesized(level):
    for line in open(f"{build}/{level}/synth/summary.txt"):
        key, value = line.split()[:2]
        if key == "cells":
            return int(value)
    raise SystemExit(f"placed_counts: no cell count in {build}/{level}/synth/summary.txt")


print(f"{'level':<12} {'synthesized':>11} {'placed':>7} {'clock tree':>10} {'hold':>6} {'repair':>7} {'ports':>6} "
      f"{'ties':>5} {'other':>6}")
for level in levels:
    counts = {name: 0 for name, _ in kinds}
    counts["ties"] = 0
    placed = 0
    inside = False
    for line in open(f"{build}/{level}/{stage}.def"):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+)", line) if inside else None
        if not match:
            continue
        name, master = match.groups()
        if re.match(r"(FILLER|TAPCELL|DECAP)", master) or master.startswith(("fake", "gcb_")):
            continue
        placed += 1
        leaf = name.replace("\\", "").split("/")[-1].split(".")[-1]
        if master.startswith("TIE"):
            counts["ties"] += 1
            continue
        for kind, pattern in kinds:
            if pattern.match(leaf):
                counts[kind] += 1
                break
    before = synthesized(level)
    counts["ties"] -= synthesized_ties(level)
    other = placed - before - sum(counts.values())
    print(f"{level:<12} {before:>11} {placed:>7} {counts['clock tree']:>10} {counts['hold']:>6} {counts['repair']:>7} "
          f"{counts['ports']:>6} {counts['ties']:>5} {other:>6}")

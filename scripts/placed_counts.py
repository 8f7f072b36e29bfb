"""Cells of each finished level by what added them: synthesis, clock tree, hold repair, other repair. Fillers,
taps and decaps are left out. Usage: placed_counts.py BUILD [STAGE]"""
import re
import sys

build = sys.argv[1]
stage = sys.argv[2] if len(sys.argv) > 2 else "8_finish"
levels = ["gcb_tile", "gcb_finder", "laredo_gcb"]
kinds = [("clock tree", re.compile(r"^clk(buf|load|inv)")),
         ("hold", re.compile(r"^hold")),
         ("repair", re.compile(r"^(rebuffer|load_slew|max_length|split|wire|input|output|fanout|place)\d"))]


def synthesized(level):
    for line in open(f"{build}/{level}/synth/summary.txt"):
        key, value = line.split()[:2]
        if key == "cells":
            return int(value)
    raise SystemExit(f"placed_counts: no cell count in {build}/{level}/synth/summary.txt")


print(f"{'level':<12} {'synthesized':>11} {'placed':>7} {'clock tree':>10} {'hold':>6} {'repair':>7} {'other':>6}")
for level in levels:
    counts = {name: 0 for name, _ in kinds}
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
        for kind, pattern in kinds:
            if pattern.match(leaf):
                counts[kind] += 1
                break
    before = synthesized(level)
    other = placed - before - sum(counts.values())
    print(f"{level:<12} {before:>11} {placed:>7} {counts['clock tree']:>10} {counts['hold']:>6} {counts['repair']:>7} "
          f"{other:>6}")

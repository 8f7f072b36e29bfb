#!/usr/bin/env python3
"""Holds a level's floorplan, placement, scan chains and flow settings to the specification."""

import argparse
import os
import re
import sys
from collections import defaultdict

# the specification's targets
MAX_CHAIN = 420
MAX_CHANNEL = 12.0
TARGETS = {
    "gcb_tile": {"utilization": 0.52, "chains": 10, "top_layer": "M6", "pin_edges": {"bottom": "M5", "right": "M6"}},
    "gcb_finder": {"utilization": 0.54, "chains": 12, "top_layer": "M6", "pin_edges": {"bottom": "M5"}},
    "laredo_gcb": {"chains": 12, "top_layer": "M7", "own_chain": "reg_clk"},
}
SRAM = re.compile(r"^(fakeram|fakeregfile)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOLERANCE = 0.01


class Report:
    """Counts the checks. A failing check whose key stands in the pending list is printed as PENDING and
    not counted as failed."""

    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.waived = 0
        self.cleared = set()

    def check(self, name, ok, detail):
        key = re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
        if ok:
            status = "PASS"
            self.passed += 1
            if key in self.pending:
                self.cleared.add(key)
        elif key in self.pending:
            status = "PENDING"
            self.waived += 1
            detail += f" (pending: {self.pending[key]})"
        else:
            status = "FAIL"
            self.failed += 1
        print(f"{status} {name} [{key}]: {detail}")

    def finish(self):
        for key in sorted(self.cleared):
            print(f"note: {key} passes here, so its pending row may go once no level fails it")
        if self.waived:
            print(f"{self.waived} pending")
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def read_pending(path):
    """The project's own rows of the pending list: a key without a colon, then the reason."""
    pending = {}
    if not os.path.exists(path):
        return pending
    for line in open(path):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def read_settings(path, variables):
    """Reads the plain `set name value` lines of a settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\[[^\]]*\]|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        elif value.startswith("[list "):
            value = value[6:-1]
        for name, replacement in variables.items():
            value = value.replace("$" + name, replacement)
        settings[match.group(1)] = value.strip()
    return settings


def read_lef(path, masters):
    """Size, class and pin directions of each macro in a LEF file."""
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                master["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def read_def(path):
    """The parts of a DEF file that the checks need, in microns."""
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "tracks": [], "die": None}
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(v) / dbu for v in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in row.groups())
        design["rows"].append((x / dbu, y / dbu, (x + max(nx, 1) * sx) / dbu, y / dbu + 0.27))
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"].append((axis, int(start) / dbu, int(count), int(step) / dbu, layer))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / dbu, int(y) / dbu, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", item)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        if not name:
            continue
        direction = re.search(r"DIRECTION (\S+)", item)
        layers = re.findall(r"LAYER (\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        design["pins"][name.group(1)] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layers": layers,
            "location": (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None,
            "special": "+ SPECIAL" in item,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if match:
            body = match.group(2).split("+")[0]
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


class Netlist:
    """Drivers and loads of a placed DEF, traced through buffers and inverters."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst][0]

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst))
        return master["pins"].get(pin, "INPUT") if master else "INPUT"

    def is_buffer(self, inst):
        return re.match(r"^(BUF|INV|HB)", self.master(inst)) is not None

    def inputs(self, inst):
        master = self.masters.get(self.master(inst), {"pins": {}})
        return [pin for pin, direction in master["pins"].items()
                if direction == "INPUT" and pin not in ("VDD", "VSS") and (inst, pin) in self.net_of]

    def source(self, inst, pin):
        """The cell or port that drives a pin, through buffers and inverters."""
        seen = set()
        net = self.net_of.get((inst, pin))
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] != "PIN" and self.is_buffer(driver[0]):
                inputs = self.inputs(driver[0])
                net = self.net_of.get((driver[0], inputs[0])) if inputs else None
                continue
            return driver
        return None


def rectangle(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_grid(value, step, offset=0.0):
    remainder = (value - offset) % step
    return min(remainder, step - remainder) < 1e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--floorplan", help="DEF after the floorplan (default build/LEVEL/2_floorplan.def)")
    parser.add_argument("--placed", help="DEF after placement (default build/LEVEL/5_place.def)")
    parser.add_argument("--build", default="build", help="folder of the levels' builds")
    parser.add_argument("--pending", default=os.path.join("signoff", "pending"), help="list of known misses")
    args = parser.parse_args()
    level = args.level
    target = TARGETS[level]
    report = Report(read_pending(args.pending))

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    partition_dir = os.environ.get("PARTITION_DIR", args.build)
    settings = read_settings(os.path.join("flow", "settings", level + ".tcl"),
                             {"platform": platform, "partition_dir": partition_dir})
    floorplan = read_def(args.floorplan or os.path.join(args.build, level, "2_floorplan.def"))
    placed = read_def(args.placed or os.path.join(args.build, level, "5_place.def"))

    masters = {}
    for vt in ("R", "L", "SL"):
        read_lef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), masters)
    for lef in settings["macro_lefs"].split():
        read_lef(lef, masters)
    missing = sorted({c[0] for c in placed["components"].values()} - set(masters))
    report.check("views", not missing, "every master has a LEF" if not missing else f"no LEF for {missing[:5]}")
    if missing:
        return report.finish()

    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    macros = {name: c for name, c in placed["components"].items() if masters[c[0]]["class"] == "BLOCK"}

    # utilization at the floorplan, over the core that the margins leave
    if "utilization" in target:
        margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
        core = (die_width - 2 * margin_x) * (die_height - 2 * margin_y)
        area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1]
                   for c in floorplan["components"].values() if not c[0].startswith("TAPCELL"))
        value = area / core
        report.check("utilization setting", abs(float(settings["utilization"]) - target["utilization"]) < 1e-9,
                     f"{settings['utilization']} against {target['utilization']}")
        report.check("utilization", abs(value - target["utilization"]) <= TOLERANCE,
                     f"{100 * value:.1f}% of the core at the floorplan, target {100 * target['utilization']:.0f}%")

    # outline on the grid that keeps mirrored copies on the top's rows and tracks
    if level == "gcb_tile":
        report.check("outline grid", on_grid(die_height, 8.64) and on_grid(die_width, 0.432),
                     f"{die_width:.3f} x {die_height:.3f} um in steps of 0.432 x 8.64 um")
    if level == "laredo_gcb":
        report.check("aspect", abs(die_width / die_height - 2.0) < 0.02,
                     f"{die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.3f}:1")

    # keep-outs: no row and no cell within the halo of a macro
    halo = float(settings.get("macro_halo", "0"))
    rows_in = []
    cells_in = []
    for name, component in macros.items():
        box = rectangle(component, masters)
        grown = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        rows_in += [name for row in placed["rows"] if overlap(row, grown)]
        for other, cell in placed["components"].items():
            if other not in macros and cell[1] is not None:
                if overlap(rectangle(cell, masters), grown):
                    cells_in.append(other)
    report.check("keep-outs", halo > 0 and not rows_in and not cells_in,
                 f"halo {halo} um around {len(macros)} macros, {len(rows_in)} rows and {len(cells_in)} cells inside")

    # macros: inside the die, apart, standing upright
    boxes = {name: rectangle(c, masters) for name, c in macros.items()}
    outside = [n for n, b in boxes.items() if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]]
    names = sorted(boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check("macro placement", not outside and not overlapping,
                 f"{len(macros)} macros, {len(outside)} outside the die, {len(overlapping)} overlapping")
    srams = {n: c for n, c in macros.items() if SRAM.match(c[0])}
    turned = [n for n, c in srams.items() if c[3] not in ("N", "FN")]
    report.check("macro orientation", not turned, f"{len(srams)} SRAMs in R0 or MY, {len(turned)} otherwise")
    if srams:
        off_track = [n for n, c in srams.items() if not on_grid(c[2], 0.048)]
        report.check("macro pins on tracks", not off_track,
                     f"{len(srams) - len(off_track)} of {len(srams)} with their M4 pins on the tracks")

    # partitions at the top: orientation by index, mirrored copies on track, channels
    block_centre = die_width / 2
    if level == "laredo_gcb":
        tile_master = settings["tile_master"]
        tiles = {n: c for n, c in macros.items() if c[0] == tile_master}
        finder = [c for c in macros.values() if c[0] == settings["finder_master"]]
        expected = {0: "N", 1: "FN", 2: "FS", 3: "S"}
        wrong = [n for n, c in tiles.items() if c[3] != expected.get(int(re.search(r"(\d+)$", n).group(1)))]
        report.check("tile orientation", len(tiles) == 4 and not wrong,
                     f"{len(tiles)} tiles in R0, MY, MX and R180 by index, {len(wrong)} otherwise")
        off = []
        for name, (_, x, y, orient) in tiles.items():
            x_offset = 0.216 if orient in ("FN", "S") else 0.0
            y_offset = 0.032 if orient in ("FS", "S") else 0.0
            if not (on_grid(x, 0.432, x_offset) and on_grid(y, 0.064, y_offset)):
                off.append(name)
        report.check("tiles on track", not off, f"{4 - len(off)} of {len(tiles)} copies on the M5 and M6 tracks")
        if len(tiles) == 4 and finder:
            box = {int(re.search(r"(\d+)$", n).group(1)): rectangle(c, masters) for n, c in tiles.items()}
            hub = box[0][1] - box[2][3]
            column = box[1][0] - box[0][2]
            west = box[0][0] - rectangle(finder[0], masters)[2]
            report.check("channels", all(0 < c <= MAX_CHANNEL + 1e-6 for c in (hub, column, west)),
                         f"hub {hub:.3f}, between columns {column:.3f}, finder to tiles {west:.3f} um")
            block_centre = (box[0][0] + box[1][2]) / 2

    # pins: partitions on their hub edge, the top's by interface
    signal_pins = {n: p for n, p in placed["pins"].items() if not p["special"]}
    unplaced = [n for n, p in signal_pins.items() if p["location"] is None]
    report.check("pins placed", not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)}")

    def edge(pin):
        x, y = pin["location"]
        if abs(y - die[1]) < 0.5:
            return "bottom"
        if abs(y - die[3]) < 0.5:
            return "top"
        if abs(x - die[0]) < 0.5:
            return "left"
        if abs(x - die[2]) < 0.5:
            return "right"
        return "inside"

    placed_pins = {n: p for n, p in signal_pins.items() if p["location"] is not None}

    # pins on one edge and layer keep two tracks apart, as the pin placer leaves them
    pitch = {t[4]: t[3] for t in placed["tracks"] if t[3] < 0.1}
    lines = defaultdict(list)
    for name, pin in placed_pins.items():
        side = edge(pin)
        position = pin["location"][0] if side in ("bottom", "top") else pin["location"][1]
        lines[(side, pin["layers"][0] if pin["layers"] else "")].append((position, name))
    crowded = []
    for (side, layer), positions in lines.items():
        positions.sort()
        least = 2 * pitch.get(layer, 0.0) - 1e-3
        crowded += [b for (a, _), (b_pos, b) in zip(positions, positions[1:]) if b_pos - a < least]
    report.check("pin spacing", not crowded, f"no two pins on one edge and layer within two tracks"
                 if not crowded else f"{len(crowded)} too close, such as {crowded[:3]}")
    if level != "laredo_gcb":
        # a partition's pins lie on the edges of its hub corner, each edge on its own layer
        edges = target["pin_edges"]
        away = [n for n, p in placed_pins.items() if edge(p) not in edges]
        report.check("pin side", not away, f"{len(placed_pins) - len(away)} of {len(placed_pins)} pins on the "
                     + " and ".join(edges) + " edges" + (f", not {away[:3]}" if away else ""))
        off = []
        for name, pin in placed_pins.items():
            side = edge(pin)
            if side not in edges:
                continue
            layer = edges[side]
            vertical = side in ("bottom", "top")
            tracks = [t for t in placed["tracks"] if t[0] == ("X" if vertical else "Y") and t[4] == layer]
            position = pin["location"][0] if vertical else pin["location"][1]
            if pin["layers"] != [layer] or not any(on_grid(position, t[3], t[1]) for t in tracks):
                off.append(name)
        report.check("pin tracks", not off, f"{len(placed_pins) - len(off)} pins on their edge's tracks"
                     + (f", not {off[:3]}" if off else ""))
    else:
        groups = [
            ("hits west", r"^hit_", lambda n, p: edge(p) == "left"),
            ("results east", r"^res_", lambda n, p: edge(p) == "right"),
            ("register port south, west half", r"^reg_",
             lambda n, p: edge(p) == "bottom" and p["location"][0] < die_width / 2),
            ("test pins south", r"^(scan_|test_mode)", lambda n, p: edge(p) == "bottom"),
            ("clock and reset south, below the tile block's centre", r"^(clk|rst_n)$",
             lambda n, p: edge(p) == "bottom" and abs(p["location"][0] - block_centre) <= MAX_CHANNEL),
        ]
        for title, pattern, rule in groups:
            members = {n: p for n, p in placed_pins.items() if re.match(pattern, n)}
            wrong = [n for n, p in members.items() if not rule(n, p)]
            report.check("pin side", members and not wrong, f"{title}: {len(members) - len(wrong)} of {len(members)}"
                         + (f", not {wrong[:3]}" if wrong else ""))

    # routing layers
    top = target["top_layer"]
    low, high = settings["signal_layers"].split("-")
    report.check("routing layers", LAYERS.index(low) >= 0 and high == top,
                 f"signals {low} to {high}, the level owns M1 to {top}")
    too_high = [n for n, p in placed_pins.items() if any(LAYERS.index(l) > LAYERS.index(top) for l in p["layers"])]
    report.check("pin layers", not too_high, f"no signal pin above {top}" if not too_high else f"{too_high[:3]}")
    if top == "M6":
        pitch = 0.064
        patterns = [t for t in placed["tracks"] if t[0] == "Y" and t[4] == "M6"]
        residues = sorted({round((t[1] % (3 * pitch)) / pitch) % 3 for t in patterns})
        whole = all(abs(t[3] - 3 * pitch) < 1e-6 for t in patterns)
        report.check("M6 tracks for the top", whole and len(residues) == 2,
                     f"{len(patterns)} M6 patterns at {3 * pitch:.3f} um, every third track left free"
                     if whole and len(residues) == 2 else f"M6 patterns {patterns}")
        supply = [p for n, p in placed["pins"].items() if p["special"]]
        report.check("power pins", supply and all(set(p["layers"]) == {"M6"} for p in supply),
                     f"{len(supply)} supply pins on M6")

    # scan chains
    netlist = Netlist(placed, masters)
    flops = {n for n, c in placed["components"].items() if c[0].startswith("SDF")}
    plain = [n for n, c in placed["components"].items()
             if re.match(r"^(DFF|DHL|DLL)", c[0])]
    report.check("scan flops", not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")

    chains = {}
    through = []
    broken = []
    for name in placed["pins"]:
        match = re.match(r"^scan_out\[(\d+)\]$", name)
        if not match:
            continue
        index = int(match.group(1))
        chain = []
        source = netlist.source("PIN", name)
        while source is not None and source[0] != "PIN" and source[0] in flops and source[0] not in chain:
            chain.append(source[0])
            source = netlist.source(source[0], "SI")
        if source is not None and source[0] != "PIN" and source[0] in macros:
            through.append(index)
        elif chain and source == ("PIN", f"scan_in[{index}]"):
            chains[index] = list(reversed(chain))
        else:
            broken.append(index)
    report.check("scan chain count", len(chains) == target["chains"] and not broken,
                 f"{len(chains)} chains of the level's own flops, target {target['chains']}"
                 + (f"; broken: {broken[:5]}" if broken else ""))
    longest = max((len(c) for c in chains.values()), default=0)
    report.check("scan chain length", longest <= MAX_CHAIN, f"longest {longest} flops, limit {MAX_CHAIN}")
    on_chain = [f for c in chains.values() for f in c]
    off_chain = flops - set(on_chain)
    twice = len(on_chain) - len(set(on_chain))
    report.check("scan flops on chains", not off_chain and not twice,
                 f"{len(set(on_chain))} of {len(flops)} on chains, {twice} on two")

    if level == "laredo_gcb":
        # a partition's scan pins meet only top-level scan ports
        leaks = []
        for name, component in macros.items():
            for pin in masters[component[0]]["pins"]:
                if pin.startswith("scan_in"):
                    source = netlist.source(name, pin)
                    if source is not None and not (source[0] == "PIN" and source[1].startswith("scan_in")):
                        leaks.append(f"{name}/{pin}")
        report.check("partition chains stay inside", not leaks and len(through) == 64 - target["chains"],
                     f"{len(through)} scan outputs come from partitions, {len(leaks)} partition inputs from elsewhere")

    # clock domains from the clock pins, for the own chain and the synchronizers
    def domain(inst):
        source = netlist.source(inst, "CLK")
        if source is None:
            return ()
        if source[0] == "PIN":
            return (source[1],)
        ports = set()
        for pin in netlist.inputs(source[0]):
            root = netlist.source(source[0], pin)
            if root and root[0] == "PIN":
                ports.add(root[1])
        return tuple(sorted(ports))

    domains = {f: domain(f) for f in flops}
    if "own_chain" in target:
        clock = target["own_chain"]
        own = {f for f, d in domains.items() if clock in d}
        last = chains.get(target["chains"] - 1, [])
        report.check("scan own chain", own and set(last) == own,
                     f"chain {target['chains'] - 1} holds the {len(own)} {clock} flops and no other"
                     if own and set(last) == own else f"chain {target['chains'] - 1} has {len(last)}, {clock} has {len(own)}")

    asynchronous = set(settings.get("async_inputs", "").split())

    def sync_first(inst):
        front = [(inst, "D")]
        for _ in range(4):
            following = []
            for cell, pin in front:
                net = netlist.net_of.get((cell, pin))
                driver = netlist.driver.get(net)
                if driver is None:
                    continue
                if driver[0] == "PIN":
                    if driver[1] in asynchronous:
                        return True
                    continue
                if driver[0] in domains:
                    if domains[driver[0]] != domains[inst]:
                        return True
                    continue
                if driver[0] in macros:
                    continue
                following += [(driver[0], p) for p in netlist.inputs(driver[0])]
            front = following
        return False

    ends = [i for i, c in chains.items() if sync_first(c[-1])]
    report.check("scan chain ends", not ends, f"no chain ends on a synchronizer's first stage"
                 if not ends else f"chains {ends} do")

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the map of every SRAM macro to its memory-test group, failing-macro index and fail flag, with its
place at the top of the finished layout."""

import argparse
import json
import os
import re
import sys
from collections import namedtuple

GENERATOR = "scripts/macro_map.py"
COLUMNS = ["index", "group", "partition", "instance", "rtl_path", "cell", "flag_register", "flag_bit",
           "x_um", "y_um", "orientation"]

# DEF orientations that keep a block upright, as matrices, with their LEF names
ORIENTATIONS = {
    "N": ((1, 0), (0, 1)),
    "FN": ((-1, 0), (0, 1)),
    "FS": ((1, 0), (0, -1)),
    "S": ((-1, 0), (0, -1)),
}
LEF_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}

Instance = namedtuple("Instance", "kind name ports start")
Loop = namedtuple("Loop", "variable first bound label start end")


class MapError(Exception):
    pass


# reading the RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Rtl:
    def __init__(self, folder):
        self.folder = folder
        self.texts = {}
        self.modules = {name[:-3] for name in os.listdir(folder) if name.endswith(".sv")}
        self.modules |= {name[:-3] for name in os.listdir(os.path.join(folder, "models")) if name.endswith(".sv")}

    def text(self, module):
        if module not in self.texts:
            for path in (os.path.join(self.folder, f"{module}.sv"), os.path.join(self.folder, "models", f"{module}.sv")):
                if os.path.exists(path):
                    with open(path) as handle:
                        self.texts[module] = strip_comments(handle.read())
                    break
            else:
                raise MapError(f"no source of module {module} under {self.folder}")
        return self.texts[module]


def evaluate(expression, names):
    def value(match):
        if match.group(0) not in names:
            raise MapError(f"unknown name {match.group(0)} in '{expression}'")
        return str(names[match.group(0)])
    text = re.sub(r"[A-Za-z_]\w*", value, expression)
    if not re.fullmatch(r"[\d\s+\-*()]+", text):
        raise MapError(f"cannot evaluate '{expression}'")
    return int(eval(text))


def constants(text, known=None):
    names = dict(known or {})
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            names[name] = evaluate(expression, names)
        except MapError:
            pass
    return names


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise MapError("unbalanced parentheses")


def instances(text, kinds):
    found = []
    for match in re.finditer(r"\b(\w+)\s+(\w+)\s*\(", text):
        if match.group(1) not in kinds:
            continue
        body = text[match.end():closing(text, match.end() - 1)]
        ports = {}
        for port in re.finditer(r"\.(\w+)\s*\(", body):
            ports[port.group(1)] = body[port.end():closing(body, port.end() - 1)].strip()
        found.append(Instance(match.group(1), match.group(2), ports, match.start()))
    return found


def loops(text):
    found = []
    pattern = r"for\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\1\s*<\s*([^;]+);\s*\1\s*\+\+\s*\)\s*begin\s*:\s*(\w+)"
    for match in re.finditer(pattern, text):
        depth = 1
        for word in re.finditer(r"\b(begin|end)\b", text[match.end():]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                end = match.end() + word.start()
                break
        else:
            raise MapError(f"generate loop {match.group(4)} has no end")
        found.append(Loop(match.group(1), match.group(2), match.group(3), match.group(4), match.start(), end))
    return found


def drivers(text, name):
    """Right-hand sides of every assignment to the whole of name."""
    pattern = rf"(?:^|[;\s])(?:assign\s+)?{re.escape(name)}\s*(?:<=|=(?!=))\s*([^;]+);"
    return [expression.strip() for expression in re.findall(pattern, text, re.M)]


def one_driver(text, name, module):
    found = [expression for expression in drivers(text, name) if not re.fullmatch(r"\d*'[bdh]?\w+|'0", expression)]
    if len(found) != 1:
        raise MapError(f"{module}: {name} has {len(found)} non-constant drivers, expected one")
    return found[0]


def concatenation(expression):
    """Elements of a concatenation, most significant first; an expression that is none gives itself."""
    expression = expression.strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        return [expression]
    inner = expression[1:-1]
    elements, depth, start = [], 0, 0
    for position, letter in enumerate(inner):
        if letter in "({[":
            depth += 1
        elif letter in ")}]":
            depth -= 1
        elif letter == "," and depth == 0:
            elements.append(inner[start:position].strip())
            start = position + 1
    elements.append(inner[start:].strip())
    return elements


class Partition:
    """The macros of one partition, by the bit of its memory-test fail output."""

    def __init__(self, rtl, module, cells, fail_port):
        self.rtl = rtl
        self.module = module
        self.text = rtl.text(module)
        self.names = constants(self.text, constants(rtl.text("gcb_pkg")))
        self.cells = cells
        self.read_words = {}
        self.find_macros()
        self.macros = self.map_fail_bits(fail_port)

    def find_macros(self):
        """Every wrapper instance that holds a macro, keyed by the word that its read data drives."""
        wrappers = {}
        for kind in self.rtl.modules - self.cells:
            if kind.startswith("gcb_") and not kind.endswith("_pkg"):
                inside = instances(self.rtl.text(kind), self.cells)
                if len(inside) == 1:
                    wrappers[kind] = inside[0]
        folded = loops(self.text)
        for instance in instances(self.text, set(wrappers)):
            macro = wrappers[instance.kind]
            model = self.rtl.text(macro.kind)
            outputs = [pin for pin in macro.ports if re.search(rf"\boutput\b[^;,]*\b{pin}\b", model)]
            if len(outputs) != 1:
                raise MapError(f"{macro.kind}: expected one output pin, found {outputs}")
            read_port = macro.ports[outputs[0]]
            loop = next((loop for loop in folded if loop.start < instance.start < loop.end), None)
            steps = range(evaluate(loop.first, self.names), evaluate(loop.bound, self.names)) if loop else [None]
            for step in steps:
                names = dict(self.names, **({loop.variable: step} if loop else {}))
                scope = f"{loop.label}[{step}]." if loop else ""
                target = instance.ports.get(read_port)
                if target is None:
                    raise MapError(f"{self.module}: {instance.name} has no {read_port} connection")
                match = re.fullmatch(r"(\w+)(?:\[([^\]]+)\])?", target)
                if not match:
                    raise MapError(f"{self.module}: cannot read the connection {target} of {instance.name}")
                key = (match.group(1), evaluate(match.group(2), names) if match.group(2) else None)
                if key in self.read_words:
                    raise MapError(f"{self.module}: two macros drive {target}")
                self.read_words[key] = (f"{scope}{instance.name}.{macro.name}", macro.kind)

    def words(self, expression, seen=()):
        """The macros behind each word of an expression, least significant first."""
        elements = concatenation(expression)
        if len(elements) > 1:
            return [word for element in reversed(elements) for word in self.words(element, seen)]
        match = re.fullmatch(r"(\w+)(?:\[([^\]:]+)(?::([^\]]+))?\])?", elements[0])
        if not match:
            raise MapError(f"{self.module}: cannot follow '{expression}'")
        name, high, low = match.groups()
        if name in seen:
            raise MapError(f"{self.module}: {name} drives itself")
        if high is None:
            whole = sorted(index for (word_name, index) in self.read_words if word_name == name and index is not None)
            if whole:
                if whole != list(range(len(whole))):
                    raise MapError(f"{self.module}: the macros drive words {whole} of {name}")
                return [self.read_words[(name, index)] for index in whole]
            if (name, None) in self.read_words:
                return [self.read_words[(name, None)]]
            return self.words(one_driver(self.text, name, self.module), seen + (name,))
        indices = range(evaluate(low, self.names), evaluate(high, self.names) + 1) if low else [evaluate(high, self.names)]
        if any((name, index) in self.read_words for index in indices):
            return [self.read_words[(name, index)] for index in indices]
        behind = self.words(one_driver(self.text, name, self.module), seen + (name,))
        return [behind[index] for index in indices]

    def map_fail_bits(self, fail_port):
        collars = [instance for instance in instances(self.text, self.rtl.modules)
                   if fail_port in instance.ports.values()]
        if len(collars) != 1:
            raise MapError(f"{self.module}: {len(collars)} instances drive {fail_port}, expected one collar")
        collar = collars[0]
        flag = next(port for port, net in collar.ports.items() if net == fail_port)
        text = self.rtl.text(collar.kind)
        width = re.search(rf"output\s+logic\s+\[(\d+):0\]\s+{flag}\b", text)
        if not width:
            raise MapError(f"{collar.kind}: no output vector {flag}")
        width = int(width.group(1)) + 1

        # flag bit to the read port and word that it compares
        compared = {}
        for port, word, bit in re.findall(
                rf"if\s*\([^;]*?\b(\w+)\[(\d+)\]\s*!=\s*\w+(?:\[[^\]]*\])?\s*\)\s*{flag}\[(\d+)\]\s*<=\s*1'b1", text):
            compared[int(bit)] = (port, int(word))
        for vector, variable, port in re.findall(r"(\w+)\[(\w+)\]\s*<=[^;]*?\b(\w+)\[\2\]\s*!=", text):
            if re.search(rf"\b{flag}\s*<=\s*{flag}\s*\|\s*{vector}\s*;", text):
                compared.update({bit: (port, bit) for bit in range(width)})
        if sorted(compared) != list(range(width)):
            raise MapError(f"{collar.kind}: fail bits {sorted(compared)} compare read data, expected 0 to {width - 1}")

        macros = []
        for bit in range(width):
            port, word = compared[bit]
            if port not in collar.ports:
                raise MapError(f"{self.module}: {collar.name} has no connection of {port}")
            behind = self.words(collar.ports[port])
            if word >= len(behind):
                raise MapError(f"{self.module}: {port} of {collar.name} has {len(behind)} words, no word {word}")
            macros.append(behind[word])
        paths = [path for path, _ in macros]
        if len(set(paths)) != len(paths) or set(paths) != {path for path, _ in self.read_words.values()}:
            raise MapError(f"{self.module}: the fail bits reach {paths}, the macros are "
                           f"{sorted(path for path, _ in self.read_words.values())}")
        return macros


def group_bases(rtl, fail_flags, group, fail_input):
    """First flag index of every group, from the controller's placement of a group's flags."""
    text = rtl.text("gcb_mbist_ctrl")
    names = constants(rtl.text("gcb_pkg"))
    call = re.search(rf"\b{fail_flags}\s*<=\s*{fail_flags}\s*\|\s*(\w+)\(\s*{group}\s*,\s*{fail_input}\s*\)", text)
    if not call:
        raise MapError(f"gcb_mbist_ctrl: {fail_flags} is not gathered from {group} and {fail_input}")
    body = re.search(rf"function\s+automatic[^;]*?\b{call.group(1)}\s*\(\s*input[^,]*?(\w+)\s*,\s*input[^)]*?(\w+)\s*\)\s*;"
                     r"(.*?)endfunction", text, re.S)
    if not body:
        raise MapError(f"gcb_mbist_ctrl: no function {call.group(1)}")
    select, flags, body = body.groups()

    def base(selection, step_names):
        parts = re.fullmatch(r"(.+?)\s*(\+:|:)\s*(.+)", selection)
        if not parts:
            raise MapError(f"gcb_mbist_ctrl: cannot read the part select [{selection}]")
        if parts.group(2) == "+:":
            return evaluate(parts.group(1), step_names), evaluate(parts.group(3), step_names)
        high, low = evaluate(parts.group(1), step_names), evaluate(parts.group(3), step_names)
        return low, high - low + 1

    bases = {}
    for index, target, selection, source in re.findall(
            rf"if\s*\(\s*{select}\[(\d+)\]\s*\)\s*(\w+)\[([^\]]+)\]\s*=\s*{flags}(?:\[([^\]]+)\])?\s*;", body):
        if source and base(source, names)[0] != 0:
            raise MapError(f"gcb_mbist_ctrl: group {index} takes its flags from bit {source}")
        bases[int(index)] = base(selection, names)
    for variable, first, bound, selection in re.findall(
            rf"for\s*\(\s*int\s+(\w+)\s*=\s*([^;]+);\s*\1\s*<\s*([^;]+);\s*\1\s*\+\+\s*\)\s*"
            rf"if\s*\(\s*{select}\[\1\]\s*\)\s*\w+\[([^\]]+)\]\s*=\s*{flags}\s*;", body):
        for step in range(evaluate(first, names), evaluate(bound, names)):
            bases[step] = base(selection, dict(names, **{variable: step}))
    if not re.search(r"if\s*\(\s*flags\[(\w+)\]\s*\)\s*index\s*=\s*\d*'\(\s*\1\s*\)", text) or \
            not re.search(r"fail_index\s*<=\s*\w+\(\s*fail_flags\s*\)", text):
        raise MapError("gcb_mbist_ctrl: fail_index is not the position of a fail flag")
    return bases, names


def flag_registers(rtl, port):
    """Register address and bit of every fail flag, from the register block's read multiplexer."""
    text = rtl.text("gcb_regport")
    places = {}
    for address, expression in re.findall(r"\d+'h([0-9A-Fa-f]+)\s*:\s*read_value\s*=\s*([^;]+);", text):
        if not re.search(rf"\b{port}\b", expression):
            continue
        position = 0
        for element in reversed(concatenation(expression)):
            constant = re.fullmatch(r"(\d+)'[bdh]\w+", element)
            select = re.fullmatch(rf"{port}\[(\d+):(\d+)\]", element)
            if constant:
                position += int(constant.group(1))
            elif select:
                high, low = int(select.group(1)), int(select.group(2))
                for flag in range(low, high + 1):
                    places.setdefault(flag, []).append((int(address, 16), position + flag - low))
                position += high - low + 1
            else:
                raise MapError(f"gcb_regport: cannot place '{element}' of register 0x{address}")
    return places


def register_names(path):
    names = {}
    with open(path) as handle:
        for address, name in re.findall(r"^(0x[0-9A-Fa-f]+)\s+``(\w+)``", handle.read(), re.M):
            names[int(address, 16)] = name
    return names


def read_rtl(args):
    rtl = Rtl(args.rtl)
    with open(args.design) as handle:
        design = json.load(handle)
    partitions = [name for name in design["macros"] if os.path.exists(os.path.join(args.designs, f"{name}.json"))]
    cells = set()
    for name in partitions:
        with open(os.path.join(args.designs, f"{name}.json")) as handle:
            cells |= set(json.load(handle)["macros"])

    # the controller's connections at the top
    top = rtl.text(design["top"])
    controller = instances(top, {"gcb_mbist_ctrl"})
    if len(controller) != 1:
        raise MapError(f"{design['top']}: {len(controller)} memory-test controllers")
    controller = controller[0].ports
    bases, names = group_bases(rtl, "fail_flags", "group", "mbist_fail")

    # the group whose select passes each partition's fail output to the controller
    sources = {}
    for expression in drivers(top, controller["mbist_fail"]):
        for group, net in re.findall(rf"\{{\s*\d+\s*\{{\s*{controller['group']}\[(\d+)\]\s*\}}\s*\}}\s*&\s*([\w\[\]]+)",
                                     expression):
            sources[net] = int(group)
    starts = drivers(top, "part_mbist_start")
    if controller["mbist_start"] not in starts:
        raise MapError(f"{design['top']}: part_mbist_start is not driven from {controller['mbist_start']}")

    rows = []
    for instance in instances(top, set(partitions)):
        net = instance.ports.get("mbist_fail")
        if net not in sources:
            raise MapError(f"{design['top']}: the fail flags of {instance.name} ({net}) reach no group")
        group = sources[net]
        start = re.fullmatch(r"part_mbist_start\[(\d+)\]", instance.ports.get("mbist_start", ""))
        if not start or int(start.group(1)) != group:
            raise MapError(f"{design['top']}: {instance.name} reports to group {group} and is started by "
                           f"{instance.ports.get('mbist_start')}")
        partition = Partition(rtl, instance.kind, cells, "mbist_fail")
        base, width = bases[group]
        if width != len(partition.macros):
            raise MapError(f"gcb_mbist_ctrl: group {group} places {width} flags, {instance.name} has "
                           f"{len(partition.macros)} macros")
        for bit, (path, cell) in enumerate(partition.macros):
            rows.append({"index": base + bit, "group": group, "partition": instance.name, "module": instance.kind,
                         "local": path, "rtl_path": f"{instance.name}.{path}", "cell": cell})
    rows.sort(key=lambda row: row["index"])
    if [row["index"] for row in rows] != list(range(names["MACROS"])):
        raise MapError(f"indices {[row['index'] for row in rows]}, expected 0 to {names['MACROS'] - 1} once each")

    # register and bit of each flag
    regport = instances(top, {"gcb_regport"})
    ports = [port for port, net in regport[0].ports.items() if net == controller["fail_flags"]] if regport else []
    if len(regport) != 1 or len(ports) != 1:
        raise MapError(f"{design['top']}: the fail flags reach {len(ports)} ports of {len(regport)} register blocks")
    places = flag_registers(rtl, ports[0])
    titles = register_names(args.registers)
    for row in rows:
        place = places.get(row["index"], [])
        if len(place) != 1 or place[0][0] not in titles:
            raise MapError(f"fail flag {row['index']} is read at {place}")
        row["flag_register"] = titles[place[0][0]]
        row["flag_bit"] = place[0][1]
    return rows, partitions, cells


# reading the layout and netlists

def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    """Units, die area and the placed components of the given masters."""
    found = {}
    units = die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                break
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            statement = ""
            if not match or match.group(2) not in masters:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            if not place:
                raise MapError(f"{path}: {match.group(1)} is not placed")
            found[unescape(match.group(1))] = (match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
    if units is None or not die or len(die) != 4:
        raise MapError(f"{path}: no units or die area")
    return units, die, found


def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"^MACRO\s+{macro}\s*$(.*?)^END\s+{macro}\s*$", text, re.M | re.S)
    size = block and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        raise MapError(f"{path}: no size of {macro}")
    if re.search(r"^\s*ORIGIN\s+(?!0(\.0*)?\s+0(\.0*)?\s*;)", block.group(1), re.M):
        raise MapError(f"{path}: {macro} has an origin off 0 0")
    return float(size.group(1)), float(size.group(2))


def netlist_instances(path, kinds):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for kind, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if kind in kinds:
            found[unescape(name)] = kind
    return found


def transform(matrix, point):
    return (matrix[0][0] * point[0] + matrix[0][1] * point[1], matrix[1][0] * point[0] + matrix[1][1] * point[1])


def multiply(first, second):
    return tuple(tuple(sum(first[row][k] * second[k][column] for k in range(2)) for column in range(2)) for row in range(2))


def orientation(name, where):
    if name not in ORIENTATIONS:
        raise MapError(f"{where}: orientation {name} is not upright")
    return ORIENTATIONS[name]


def place_rows(rows, partitions, cells, args):
    """Adds the place of each macro in the top's coordinates, through its partition's placement, and checks every
    name against the netlists and layouts."""
    problems = []
    top_def = os.path.join(args.build, args.top, f"{args.stage}.def")
    top_netlist = os.path.join(args.build, args.top, f"{args.stage}.v")
    units, _, blocks = read_def(top_def, set(partitions))
    netlist_blocks = netlist_instances(top_netlist, set(partitions))
    expected = {row["partition"]: row["module"] for row in rows}
    if {name: value[0] for name, value in blocks.items()} != expected:
        problems.append(f"{top_def}: partitions {sorted(blocks)} differ from the RTL's {sorted(expected.items())}")
    if netlist_blocks != expected:
        problems.append(f"{top_netlist}: partitions {sorted(netlist_blocks.items())} differ from the RTL's "
                        f"{sorted(expected.items())}")

    layouts = {}
    for module in partitions:
        path = os.path.join(args.build, module, f"{args.stage}.def")
        part_units, die, macros = read_def(path, cells)
        if part_units != units:
            raise MapError(f"{path}: {part_units} units a micron, the top has {units}")
        netlist = netlist_instances(os.path.join(args.build, module, f"{args.stage}.v"), cells)
        wanted = {row["local"]: row["cell"] for row in rows if row["module"] == module}
        if netlist != wanted:
            problems.append(f"{module} netlist: macros {sorted(netlist.items())} differ from the RTL's "
                            f"{sorted(wanted.items())}")
        if {name: value[0] for name, value in macros.items()} != wanted:
            problems.append(f"{path}: macros {sorted(macros)} differ from the RTL's {sorted(wanted)}")
        width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        abstract = lef_size(os.path.join(args.build, module, f"{module}.lef"), module)
        if die[:2] != [0, 0] or abs(abstract[0] - width) > 1e-6 or abs(abstract[1] - height) > 1e-6:
            problems.append(f"{module}: die {die} against its abstract of {abstract[0]} x {abstract[1]} um")
        layouts[module] = (width, height, macros)

    sizes = {cell: lef_size(os.path.join(args.platform, "lef", f"{cell}.lef"), cell) for cell in cells}
    for row in rows:
        if row["partition"] not in blocks or row["local"] not in layouts[row["module"]][2]:
            continue
        _, block_x, block_y, block_orient = blocks[row["partition"]]
        width, height, macros = layouts[row["module"]]
        _, macro_x, macro_y, macro_orient = macros[row["local"]]
        outer = orientation(block_orient, f"{top_def} {row['partition']}")
        inner = orientation(macro_orient, f"{row['module']} {row['local']}")

        # partition coordinates to the top's: turn the outline, then move its lower-left corner to the placement
        turned = [transform(outer, corner) for corner in ((0, 0), (width, 0), (0, height), (width, height))]
        shift = (block_x / units - min(x for x, _ in turned), block_y / units - min(y for _, y in turned))
        cell_width, cell_height = sizes[row["cell"]]
        corners = [transform(outer, (macro_x / units + dx, macro_y / units + dy))
                   for dx in (0, cell_width) for dy in (0, cell_height)]
        row["x_um"] = f"{min(x for x, _ in corners) + shift[0]:.3f}"
        row["y_um"] = f"{min(y for _, y in corners) + shift[1]:.3f}"
        combined = multiply(outer, inner)
        row["orientation"] = LEF_NAMES[next(name for name, matrix in ORIENTATIONS.items() if matrix == combined)]
        row["instance"] = f"{row['partition']}/{row['local']}"
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="8_finish", help="stage of every level's layout and netlist")
    parser.add_argument("--top", default="laredo_gcb")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--designs", default="designs")
    parser.add_argument("--registers", default="doc/interface.rst", help="register table, for the names")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    parser.add_argument("--out", default="doc/macro_map.csv")
    args = parser.parse_args()

    try:
        rows, partitions, cells = read_rtl(args)
        inputs = [os.path.join(args.build, level, f"{args.stage}.{kind}") for level in [args.top] + partitions
                  for kind in ("def", "v")]
        missing = [path for path in inputs if not os.path.exists(path)]
        if missing:
            raise MapError(f"missing {', '.join(missing)}")
        problems = place_rows(rows, partitions, cells, args)
    except MapError as error:
        print(f"FAIL macro map: {error}")
        return 1
    for problem in problems:
        print(f"FAIL macro map: {problem}")
    if problems:
        return 1

    with open(args.out, "w") as table:
        table.write(f"# written by {GENERATOR} from stage {args.stage} of {', '.join([args.top] + partitions)}\n")
        table.write(",".join(COLUMNS) + "\n")
        for row in rows:
            table.write(",".join(str(row[column]) for column in COLUMNS) + "\n")
    groups = sorted({row["group"] for row in rows})
    print(f"PASS macro map: {len(rows)} macros in {len(groups)} groups, names as in the RTL, the netlists and the "
          f"layouts of stage {args.stage}; written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

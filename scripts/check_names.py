#!/usr/bin/env python3
"""Each instance or port that a sign-off configuration's crossings name must exist in the level's netlist."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

KEYS = ("from", "to", "gated_by")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(.+?);")
MODULE = re.compile(r"^\s*module\s+\\?([\w$]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_names(path, top):
    """Ports and instance names of the netlist's top module, escapes removed."""
    names = set()
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                inside = MODULE.match(line) is not None and MODULE.match(line).group(1) == top
                continue
            if not inside:
                continue
            if words[:1] == ["endmodule"]:
                inside = False
                continue
            match = PORT.match(line)
            if match:
                names.update(name.strip().lstrip("\\") for name in match.group(1).split(","))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                names.add(match.group(2).lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("netlist", help="the level's synthesized netlist")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    if not os.path.exists(arguments.netlist):
        print(f"FAIL {arguments.config}: no netlist {arguments.netlist}")
        return 1
    with open(arguments.config, "rb") as file:
        config = tomllib.load(file)
    names = read_names(arguments.netlist, arguments.top)
    if not names:
        print(f"FAIL {arguments.config}: module {arguments.top} of {arguments.netlist} has no ports or instances")
        return 1

    failed = 0
    checked = 0
    for number, crossing in enumerate(config.get("crossing", []), 1):
        for key in KEYS:
            for pattern in crossing.get(key, []):
                checked += 1
                found = [name for name in names if fnmatch.fnmatchcase(name, pattern)]
                if not found:
                    print(f"FAIL {arguments.config}: crossing {number} {key} {pattern} matches nothing in {arguments.netlist}")
                    failed += 1
    if not checked:
        print(f"FAIL {arguments.config}: no crossing names a port or an instance")
        return 1
    print(f"{'FAIL' if failed else 'pass'} {arguments.config}: {checked - failed} of {checked} crossing names found"
          f" in {arguments.netlist}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cell, flop and clock-gate counts of a synthesized netlist, by module and threshold voltage."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\S+_ASAP7_75t_(R|L|SL))\s")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = {"cells": collections.Counter(), "children": []}
                modules[found.group(1).lstrip("\\")] = current
                continue
            if current is None:
                continue
            found = CELL.match(line)
            if found:
                current["cells"][found.group(1)] += 1
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                current["children"].append(found.group(1).lstrip("\\"))
    return modules


def totals(modules, name, cache):
    if name in cache:
        return cache[name]
    counts = collections.Counter(modules[name]["cells"])
    for child in modules[name]["children"]:
        if child in modules:
            counts.update(totals(modules, child, cache))
        else:
            counts[child] += 1
    cache[name] = counts
    return counts


def summarize(counts):
    cells = sum(n for cell, n in counts.items() if "_ASAP7_75t_" in cell)
    flops = sum(n for cell, n in counts.items() if cell.startswith(("DFF", "SDF")))
    gates = sum(n for cell, n in counts.items() if cell.startswith("ICG"))
    macros = sum(n for cell, n in counts.items() if "_ASAP7_75t_" not in cell)
    flavors = collections.Counter()
    for cell, n in counts.items():
        if "_ASAP7_75t_" in cell:
            flavors[FLAVORS[cell.rsplit("_", 1)[1]]] += n
    return cells, flops, gates, macros, flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"synth_summary: no module {args.top} in {args.netlist}")
    cache = {}

    # kept units, grouped by the RTL module they came from
    units = collections.OrderedDict()
    for name in sorted(modules):
        if name == args.top:
            continue
        base = name.split("$", 1)[0]
        units.setdefault(base, []).append(name)

    # a unit inside another kept unit is indented under it, and counted in it too
    parents = {}
    for name, module in modules.items():
        for child in module["children"]:
            parents[child] = name
    rows = []
    for base, names in units.items():
        counts = collections.Counter()
        for name in names:
            counts.update(totals(modules, name, cache))
        nested = any(parents.get(name, args.top) != args.top for name in names)
        rows.append((("  " if nested else "") + base, len(names), *summarize(counts)[:4]))
    cells, flops, gates, macros, flavors = summarize(totals(modules, args.top, cache))
    own = summarize(modules[args.top]["cells"])
    rows.append((f"{args.top} (own logic)", 1, *own[:4]))

    print(f"{'module':32} {'copies':>6} {'cells':>8} {'flops':>7} {'gates':>6} {'macros':>6}")
    for row in rows:
        print(f"{row[0]:32} {row[1]:6d} {row[2]:8d} {row[3]:7d} {row[4]:6d} {row[5]:6d}")
    print(f"{'total':32} {'':6} {cells:8d} {flops:7d} {gates:6d} {macros:6d}")
    print()
    for flavor in ("RVT", "LVT", "SLVT"):
        share = 100.0 * flavors[flavor] / cells if cells else 0.0
        print(f"{flavor:5} {flavors[flavor]:8d} {share:5.1f}%")


if __name__ == "__main__":
    main()

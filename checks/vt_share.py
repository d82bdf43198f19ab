#!/usr/bin/env python3
"""Share of standard cells by threshold flavour, against the SLVT limit."""

import argparse
import os
import re
import shutil
from collections import Counter

import check_common as common

SLVT_LIMIT_PCT = 28.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|\w+)\s*\(", re.MULTILINE | re.DOTALL)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter",
            "localparam", "supply0", "supply1"}


def count_netlist(path, top):
    """Cells of each flavour in a netlist, hierarchy expanded from its top module."""
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for name, body in MODULE.findall(text):
        modules[name] = Counter(master for master, _ in INSTANCE.findall(body) if master not in KEYWORDS)
    if top not in modules:
        common.fail(f"module {top} is not in {path}")

    totals = Counter()
    unknown = Counter()

    def expand(module, copies, depth):
        if depth > 32:
            common.fail(f"hierarchy too deep under {module}")
        for master, count in modules[module].items():
            found = CELL.match(master)
            if found:
                if not PHYSICAL.match(master):
                    totals[FLAVORS[found.group(1)]] += copies * count
            elif master in modules:
                expand(master, copies * count, depth + 1)
            else:
                unknown[master] += copies * count

    expand(top, 1, 0)
    return totals, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(common.DESIGNS), default="partition")
    parser.add_argument("--build", help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--netlist", help="a Verilog netlist to count instead of a database")
    parser.add_argument("--odb", help="a database (default the latest stage, else the synthesized netlist)")
    parser.add_argument("--selftest", action="store_true", help="a netlist with 2 SLVT cells in 7 must fail")
    arguments = parser.parse_args()
    build = arguments.build or f"build/{arguments.level}"
    design = common.DESIGNS[arguments.level]
    work = os.path.join(common.CHECKS_BUILD, f"vt_{arguments.level}" + ("_selftest" if arguments.selftest else ""))

    def body():
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        top = design
        if arguments.selftest:
            top = "selftest_top"
            netlist = os.path.join(work, "selftest.v")
            with open(netlist, "w") as bad:
                bad.write("module selftest_leaf (a, y);\n input a;\n output y;\n wire n;\n"
                          " INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n));\n BUFx2_ASAP7_75t_R u1 (.A(n), .Y(y));\n"
                          " TAPCELL_ASAP7_75t_R tap ();\n BUFx2_ASAP7_75t_R u2 (.A(n), .Y());\nendmodule\n"
                          "module selftest_top (a, y);\n input a;\n output [1:0] y;\n"
                          " selftest_leaf \\leaf[0]  (.a(a), .y(y[0]));\n selftest_leaf \\leaf[1]  (.a(a), .y(y[1]));\n"
                          " INVx1_ASAP7_75t_L u3 (.A(a), .Y());\nendmodule\n")
            source = netlist
        elif arguments.netlist:
            source = common.require_file(arguments.netlist, "netlist")
        else:
            odb = arguments.odb
            if not odb:
                try:
                    odb = common.latest_database(build, earliest="2_floorplan")
                except common.CheckFailure:
                    odb = None
            if odb:
                source = common.write_netlist(odb, os.path.join(work, f"{design}.v"))
            else:
                source = common.require_file(os.path.join(build, "1_synth.v"), "synthesized netlist")
        totals, unknown = count_netlist(source, top)
        macros = ", ".join(f"{count} {name}" for name, count in sorted(unknown.items()))
        cells = sum(totals.values())
        if cells == 0:
            common.fail(f"no standard cells counted in {source}")
        print(f"{source}: {cells} standard cells" + (f", not counted: {macros}" if macros else ""))
        for flavor in FLAVORS.values():
            print(f"  {flavor:5} {totals[flavor]:7} {100.0 * totals[flavor] / cells:5.1f}%")
        share = 100.0 * totals["SLVT"] / cells
        figure = f"SLVT {share:.1f}% of {cells} cells (limit {SLVT_LIMIT_PCT:.0f}%)"
        if share > SLVT_LIMIT_PCT:
            common.fail(figure)
        return figure

    if arguments.selftest:
        try:
            body()
        except common.CheckFailure as error:
            print(f"vt_share self-test: PASS the bad netlist failed as expected ({error})")
            return
        print("vt_share self-test: FAIL the bad netlist passed")
        raise SystemExit(1)
    common.run_main("vt_share", body)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Four-state reset check: no control output of interleaver_top is X or Z after reset."""

import argparse
import json
import os
import re
import shutil

import check_common as common

TOP = "interleaver_top"
CONTROL_OUTPUTS = ["cfg_in_ready", "cfg_out_valid", "cfg_out_last", "lane_wr_ready",
                   "lane_rd_valid", "lane_done"]
CLOCK_GATE_MODEL = "tests/unit/ctl/ICGx1_ASAP7_75t_R.sv"
MACRO_MODELS = ["rtl/models/fakeram7_256x32.sv", "rtl/models/fakeregfile_128x64.sv"]

# rst_n is registered at the west edge and again at each partition's north edge, so
# the registers behind them take their reset values on the third edge with rst_n low.
RESET_DEPTH = 2
RESET_CYCLES = 8
IDLE_CYCLES = 40


def top_ports(path):
    """Direction, range and name of each port in the ANSI header of the top module."""
    with open(path) as source:
        text = source.read()
    header = re.search(rf"module\s+{TOP}\b.*?\((.*?)\);", text, re.DOTALL)
    if not header:
        common.fail(f"no module header of {TOP} in {path}")
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header.group(1), re.MULTILINE)
    if not ports:
        common.fail(f"no ports read from {path}")
    names = {name for _, _, name in ports}
    missing = [name for name in CONTROL_OUTPUTS + ["clk", "rst_n"] if name not in names]
    if missing:
        common.fail(f"{TOP} has no port {', '.join(missing)}")
    return ports


def write_testbench(path, ports, hold_reset):
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;", "  import ilv_pkg::*;", ""]
    for direction, bits, name in ports:
        if direction == "input" and name not in ("clk", "rst_n"):
            lines.append(f"  logic {bits} {name} = '0;")
        else:
            lines.append(f"  logic {bits} {name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    watched = " ".join("%b" for _ in CONTROL_OUTPUTS)
    reset_level = "1'b1" if hold_reset else "1'b0"
    lines += [
        "",
        f"  {TOP} dut (\n{connections}\n  );",
        "",
        "  integer edge_count;",
        "  integer out;",
        "",
        "  initial begin",
        "    clk = 1'b0;",
        "    forever #0.5 clk = ~clk;",
        "  end",
        "",
        "  // rst_n low from time zero, then released with every other input idle",
        "  initial begin",
        f"    rst_n = {reset_level};",
        "    out = $fopen(\"outputs.txt\", \"w\");",
        f"    for (edge_count = 1; edge_count <= {RESET_CYCLES + IDLE_CYCLES}; edge_count = edge_count + 1) begin",
        "      @(negedge clk);",
        f"      $fwrite(out, \"%0d %b {watched}\\n\", edge_count, rst_n, {', '.join(CONTROL_OUTPUTS)});",
        f"      if (edge_count == {RESET_CYCLES}) rst_n = 1'b1;",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def write_standin(path, ports, broken):
    """Stand-in top for the self-test: every control output from a reset register, and in
    the broken one lane_done from a register without reset."""
    header = ",\n".join(f"  {direction} logic {bits} {name}" for direction, bits, name in ports)
    lines = [f"module {TOP}", "  import ilv_pkg::*;", f"(\n{header}\n);", "",
             "  logic reset_west;", "  logic reset;", "",
             "  always_ff @(posedge clk) reset_west <= ~rst_n;",
             "  always_ff @(posedge clk) reset <= reset_west;", ""]
    for direction, bits, name in ports:
        if direction != "output":
            continue
        if name in CONTROL_OUTPUTS and not (broken and name == "lane_done"):
            lines.append(f"  always_ff @(posedge clk) {name} <= reset ? '0 : {name};")
        else:
            lines.append(f"  always_ff @(posedge clk) {name} <= {name};")
    lines += ["", "endmodule", ""]
    with open(path, "w") as standin:
        standin.write("\n".join(lines))


def simulate(work, sources, ports, hold_reset=False, timeout=600):
    write_testbench(os.path.join(work, "reset_xcheck_tb.sv"), ports, hold_reset)
    command = (["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", "reset_xcheck.vvp"]
               + [os.path.abspath(path) for path in sources] + ["reset_xcheck_tb.sv"])
    common.run_tool(command, os.path.join(work, "iverilog.log"), timeout, cwd=work)
    common.run_tool(["vvp", "-n", "reset_xcheck.vvp"], os.path.join(work, "vvp.log"), timeout, cwd=work)
    return judge(os.path.join(work, "outputs.txt"))


def judge(path):
    """Control outputs that are X or Z on or after the edge where reset has acted."""
    common.require_file(path, "simulation output")
    unknown = {}
    edges = 0
    with open(path) as result:
        for line in result:
            fields = line.split()
            if len(fields) != 2 + len(CONTROL_OUTPUTS) or not fields[0].isdigit():
                common.fail(f"unreadable line in {path}: {line.strip()}")
            edge = int(fields[0])
            edges = max(edges, edge)
            if edge < RESET_DEPTH + 1:
                continue
            for name, value in zip(CONTROL_OUTPUTS, fields[2:]):
                if re.search(r"[xzXZ]", value):
                    unknown.setdefault(name, []).append(edge)
    if edges != RESET_CYCLES + IDLE_CYCLES:
        common.fail(f"the simulation stopped after {edges} edges")
    return unknown


def describe(unknown):
    return "; ".join(f"{name} unknown at edges {edges[0]}..{edges[-1]} ({len(edges)} samples)"
                     for name, edges in sorted(unknown.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true",
                        help="a stand-in top with lane_done left without reset must fail")
    arguments = parser.parse_args()

    def body():
        ports = top_ports(f"rtl/{TOP}.sv")
        package_files = ["rtl/ilv_pkg.sv"]
        if arguments.selftest:
            results = {}
            for broken in (False, True):
                work = os.path.join(common.CHECKS_BUILD, f"reset_selftest_{'bad' if broken else 'good'}")
                shutil.rmtree(work, ignore_errors=True)
                os.makedirs(work)
                write_standin(os.path.join(work, f"{TOP}.sv"), ports, broken)
                results[broken] = simulate(work, package_files + [os.path.join(work, f"{TOP}.sv")], ports)
                print(f"stand-in with {'lane_done unreset' if broken else 'every output reset'}: "
                      f"{describe(results[broken]) or 'no unknown control output'}")
            if results[False]:
                common.fail("the good stand-in was judged unknown")
            if sorted(results[True]) != ["lane_done"]:
                common.fail("the bad stand-in was not caught on lane_done alone")
            return "the check caught the unreset lane_done and passed the good stand-in"

        work = os.path.join(common.CHECKS_BUILD, "reset")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        with open("design.json") as design:
            files = json.load(design)["files"]
        sources = files + MACRO_MODELS + [CLOCK_GATE_MODEL]
        for path in sources:
            common.require_file(path, "source")
        unknown = simulate(work, sources, ports)
        checked = RESET_CYCLES + IDLE_CYCLES - RESET_DEPTH
        print(f"RTL of {TOP}, all registers X at start, rst_n low for {RESET_CYCLES} edges, "
              f"outputs checked from edge {RESET_DEPTH + 1} for {checked} edges")
        if unknown:
            common.fail(describe(unknown))
        return f"{len(CONTROL_OUTPUTS)} control outputs known on each of {checked} edges after reset acted"

    common.run_main("reset_xcheck" + (" self-test" if arguments.selftest else ""), body)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Edges from an accepted lane write to its bank write buffer, in a Verilator harness of the RTL."""

import argparse
import json
import os
import re

import check_common as common

LIMIT_EDGES = 6
CONFIG = "tests/cases/config_lte_40.hex"
HARNESS = "checks/write_latency_tb.sv"
MACRO_MODELS = ["rtl/models/fakeram7_256x32.sv", "rtl/models/fakeregfile_128x64.sv"]
CLOCK_GATE_MODEL = "tests/unit/ctl/ICGx1_ASAP7_75t_R.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=CONFIG, help="CONFIG packet, one hex word a line")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true",
                        help="judge the edges to the SRAM write instead, which must exceed the limit")
    arguments = parser.parse_args()
    work = os.path.join(common.CHECKS_BUILD, "write_latency" + ("_selftest" if arguments.selftest else ""))

    def body():
        with open("design.json") as design:
            files = json.load(design)["files"]
        sources = files + MACRO_MODELS + [CLOCK_GATE_MODEL, HARNESS]
        for path in sources + [arguments.config]:
            common.require_file(path, "source")
        binary = os.path.join(work, "write_latency_tb")
        os.makedirs(work, exist_ok=True)
        if os.path.exists(binary):
            os.remove(binary)
        command = (["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-Wno-MULTIDRIVEN", "--top-module", "write_latency_tb", "-Mdir", work, "-o", "write_latency_tb"]
                   + sources)
        common.run_tool(command, os.path.join(work, "verilator.log"), arguments.timeout)
        log = os.path.join(work, "run.log")
        with open(arguments.config) as packet:
            words = len([line for line in packet if line.strip()])
        common.run_tool([binary, f"+config={arguments.config}", f"+words={words}"], log, arguments.timeout)
        with open(log) as run:
            text = run.read()
        error = re.search(r"^WRITE_LATENCY ERROR (.*)$", text, re.MULTILINE)
        if error:
            common.fail(error.group(1))
        found = re.search(r"^WRITE_LATENCY accepted (\d+) buffer_edges (-?\d+) sram_edges (-?\d+)", text, re.MULTILINE)
        if not found:
            common.fail(f"no WRITE_LATENCY line in {log}")
        buffer_edges, sram_edges = int(found.group(2)), int(found.group(3))
        print(f"lane 0 write accepted {found.group(1)} cycles after lane_start, CONFIG from {arguments.config}")
        print(f"edges to the bank write buffer {buffer_edges}, to the SRAM write port {sram_edges}")
        edges, where = (sram_edges, "SRAM write") if arguments.selftest else (buffer_edges, "bank write buffer")
        figure = f"{edges} edges from the accepted write to the {where} (limit {LIMIT_EDGES})"
        if edges < 1 or edges > LIMIT_EDGES:
            common.fail(figure)
        return figure

    if arguments.selftest:
        try:
            body()
        except common.CheckFailure as error:
            if "SRAM write" in str(error):
                print(f"write_latency self-test: PASS the later point failed as expected ({error})")
                return
            print(f"write_latency self-test: FAIL the run failed for another reason ({error})")
            raise SystemExit(1)
        print("write_latency self-test: FAIL the later point passed")
        raise SystemExit(1)
    common.run_main("write_latency", body)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan shift through every chain of a level's stitched netlist, simulated in Icarus."""

import argparse
import os
import random
import re
import shutil

import check_common as common

CELL_MODELS = "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ["rtl/models/fakeram7_256x32.sv", "rtl/models/fakeregfile_128x64.sv"]
MARGIN_CYCLES = 96


def read_chains(path):
    common.require_file(path, "scan chain report")
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                common.fail(f"{path}:{number} is not 'port length first last': {line.strip()}")
            chains.append({"port": int(fields[0]), "length": int(fields[1]),
                           "first": fields[2], "last": fields[3]})
    if not chains:
        common.fail(f"{path} lists no chain")
    return chains


def module_ports(text, module):
    """Direction and width of each port of one module of a netlist."""
    header = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^\s*(?:wire|endmodule|\w+_ASAP7)",
                       text, re.MULTILINE | re.DOTALL)
    if not header:
        common.fail(f"module {module} not found in the netlist")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;",
                                           header.group(2), re.MULTILINE):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    if not ports:
        common.fail(f"no ports read from module {module}")
    return ports


def write_testbench(path, design, ports, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clk = 1'b0;"]
    for name, (direction, width) in sorted(ports.items()):
        if name == "clk":
            continue
        bits = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        initial = f" = {width}'d0" if direction == "input" else ""
        lines.append(f"  {kind} {bits}{name}{initial};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    scan_width = ports["scan_in"][1]
    lines += [
        f"  {design} dut (\n{connections}\n  );",
        "",
        f"  reg [{scan_width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer out;",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  // shift mode: every clock gate open, every flop on its scan input",
        "  initial begin",
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
        "    $readmemb(\"patterns.mem\", pattern);",
        "    out = $fopen(\"scan_out.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      $fwrite(out, \"%b\\n\", scan_out);",
        "      scan_in = pattern[cycle];",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def add_extra_stage(text, flop):
    """Bad input for the self-test: one more flop in front of a chain's last flop."""
    escaped = re.escape("\\" + flop + " ") if not re.fullmatch(r"\w+", flop) else re.escape(flop) + r"\s"
    block = re.search(rf"^\s*SDFHx\d+_ASAP7_75t_\w+\s+{escaped}\s*\((.*?)\);", text,
                      re.MULTILINE | re.DOTALL)
    if not block:
        common.fail(f"self-test: flop {flop} not found in the netlist")
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^\s()]+)\s*\)", block.group(1)))
    serial, clock = pins["SI"], pins["CLK"]
    stage = (f" SDFHx1_ASAP7_75t_R selftest_extra_stage (.CLK({clock}),\n    .D(1'b0),\n"
             f"    .QN(selftest_extra_net),\n    .SE(scan_en),\n    .SI({serial}));\n")
    body = block.group(0).replace(f".SI({serial})", ".SI(selftest_extra_net)")
    text = text[:block.start()] + "\n" + stage + body + text[block.end():]
    return re.sub(r"^(\s*wire\s)", r" wire selftest_extra_net;\n\1", text, count=1, flags=re.MULTILINE)


def analyse(chain, patterns, samples, width):
    """Measured length and inversion of one chain from its scan_out samples."""
    bit = width - 1 - chain["port"]
    applied = [int(p[bit]) for p in patterns]
    seen = [s[bit] for s in samples]
    known = [value in "01" for value in seen]
    if not any(known):
        return None, None, "scan_out never leaves X"
    start = len(seen) - known[::-1].index(False) if not all(known) else 0
    if start >= len(seen):
        return None, None, "scan_out ends unknown"
    if start == 0 and known[0]:
        return 0, None, "scan_out is known before the first shift"
    inversion = int(seen[start]) ^ applied[0]
    for cycle in range(start, len(seen)):
        if int(seen[cycle]) != applied[cycle - start] ^ inversion:
            return start, inversion, f"bit shifted in at cycle {cycle - start} came out wrong at cycle {cycle}"
    return start, inversion, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(common.DESIGNS), default="partition")
    parser.add_argument("--build", help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--odb", help="stitched database (default the latest from 4_place on)")
    parser.add_argument("--partition-odb", help="partition database for a top run")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--selftest", action="store_true",
                        help="add one flop to the first chain and expect the check to fail there")
    arguments = parser.parse_args()
    build = arguments.build or f"build/{arguments.level}"
    design = common.DESIGNS[arguments.level]
    work = os.path.join(common.CHECKS_BUILD, f"scan_{arguments.level}" + ("_selftest" if arguments.selftest else ""))

    def body():
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        chains = read_chains(os.path.join(build, "reports", "scan_chains.txt"))
        odb = arguments.odb or common.latest_database(build)
        netlist_path = common.write_netlist(odb, os.path.join(work, f"{design}.v"))
        with open(netlist_path) as netlist:
            text = common.one_flavor(netlist.read())
        sources = [os.path.join(work, "netlist.v")]

        # Partition chains through the top's ports, from the partition's own report
        if arguments.level == "top":
            partition_build = os.path.join(os.path.dirname(build.rstrip("/")), "partition")
            partition_odb = arguments.partition_odb or common.latest_database(partition_build)
            partition_chains = read_chains(os.path.join(partition_build, "reports", "scan_chains.txt"))
            per_partition = common.package_constant("SCAN_CHAINS_PART")
            for part in range(common.package_constant("PARTITIONS")):
                for chain in partition_chains:
                    chains.append(dict(chain, port=part * per_partition + chain["port"],
                                       name=f"u_partition{part} chain {chain['port']}"))
            partition_netlist = common.write_netlist(partition_odb, os.path.join(work, "interleaver_partition.v"))
            with open(partition_netlist) as netlist:
                text += "\n" + common.one_flavor(netlist.read())

        if arguments.selftest:
            target = min(chains, key=lambda chain: chain["port"])
            text = add_extra_stage(text, target["last"])
        with open(sources[0], "w") as netlist:
            netlist.write(text)

        ports = module_ports(text, design)
        if "scan_in" not in ports or "scan_out" not in ports or "scan_en" not in ports:
            common.fail(f"{design} has no scan_in, scan_out or scan_en port")
        width = ports["scan_in"][1]
        listed = {chain["port"] for chain in chains}
        unlisted = sorted(set(range(width)) - listed)
        if unlisted:
            common.fail(f"scan ports {unlisted} carry no chain in the reports")
        if max(listed) >= width:
            common.fail(f"a report names scan port {max(listed)}, beyond scan_in[{width - 1}:0]")

        # one random pattern a chain, long enough to flush the longest chain twice over
        cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
        generator = random.Random(2024)
        patterns = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
        with open(os.path.join(work, "patterns.mem"), "w") as memory:
            memory.write("\n".join(patterns) + "\n")
        write_testbench(os.path.join(work, "scan_shift_tb.sv"), design, ports, cycles)

        models = os.path.join(os.environ["FLOW_HOME"], CELL_MODELS)
        cell_models = sorted(os.path.join(models, name) for name in os.listdir(models)
                             if name.startswith("asap7sc7p5t_"))
        command = (["iverilog", "-g2012", "-o", "scan_shift.vvp", "scan_shift_tb.sv", "netlist.v"]
                   + [os.path.abspath(path) for path in cell_models + MACRO_MODELS])
        common.run_tool(command, os.path.join(work, "iverilog.log"), arguments.timeout, cwd=work)
        common.run_tool(["vvp", "-n", "scan_shift.vvp"], os.path.join(work, "vvp.log"),
                        arguments.timeout, cwd=work)
        with open(os.path.join(work, "scan_out.txt")) as result:
            samples = [line.strip() for line in result if line.strip()]
        if len(samples) != cycles or any(len(sample) != width for sample in samples):
            common.fail(f"scan_out.txt holds {len(samples)} samples, {cycles} expected")

        print(f"full netlist of {design} from {odb}, {len(chains)} chains, {cycles} shift cycles")
        print(f"{'chain':28} {'length':>6} {'measured':>8} {'inverts':>7}  result")
        missed = []
        for chain in sorted(chains, key=lambda chain: chain["port"]):
            name = chain.get("name", f"scan port {chain['port']}")
            measured, inversion, error = analyse(chain, patterns, samples, width)
            expected_inversion = chain["length"] % 2
            if error is None and measured != chain["length"]:
                error = f"{measured} stages, {chain['length']} in the report"
            if error is None and inversion != expected_inversion:
                error = f"inversion {inversion}, {expected_inversion} expected from {chain['length']} QN stages"
            verdict = "ok" if error is None else f"FAIL {error}"
            shown = "-" if measured is None else measured
            print(f"{name:28} {chain['length']:6} {shown:>8} {str(inversion):>7}  {verdict}")
            if error is not None:
                missed.append(name)
        if missed:
            common.fail(f"{len(missed)} of {len(chains)} chains did not shift: {', '.join(missed)}")
        longest = max(chain["length"] for chain in chains)
        return f"{len(chains)} of {len(chains)} chains shift at their reported lengths (longest {longest})"

    if arguments.selftest:
        expect_failure(body)
    else:
        common.run_main("scan_shift", body)


def expect_failure(body):
    """The self-test passes only when the bad input fails the check in the first chain."""
    try:
        body()
    except common.CheckFailure as error:
        if "scan port 0" in str(error) or "u_partition0 chain 0" in str(error):
            print(f"scan_shift self-test: PASS the bad netlist failed as expected ({error})")
            return
        print(f"scan_shift self-test: FAIL the bad netlist failed for another reason ({error})")
        raise SystemExit(1)
    print("scan_shift self-test: FAIL the bad netlist passed")
    raise SystemExit(1)


if __name__ == "__main__":
    main()

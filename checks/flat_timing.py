#!/usr/bin/env python3
"""Flat timing across both levels: the top with each partition's netlist and parasitics."""

import argparse
import os
import re
import shutil
from concurrent.futures import ThreadPoolExecutor

import check_common as common

CORNER_TAGS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "mbist", "shift"]


def read_result(path):
    common.require_file(path, "timing result")
    result = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields[0] == "parasitics":
                result["parasitics"] = " ".join(fields[1:])
                continue
            if len(fields) != 2:
                common.fail(f"unreadable line in {path}: {line.strip()}")
            try:
                result[fields[0]] = float(fields[1])
            except ValueError:
                common.fail(f"no figure for {fields[0]} in {path}: {line.strip()}")
    for key in ("setup", "hold", "parasitics", "unannotated"):
        if key not in result:
            common.fail(f"{path} gives no {key}")
    result["unannotated"] = int(result["unannotated"])
    return result


def netlist_of(build):
    """The finishing stage's netlist, under either of its names."""
    for name in ("final.v", "8_final.v"):
        if os.path.isfile(os.path.join(build, name)):
            return os.path.join(build, name)
    return os.path.join(build, "final.v")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["top", "partition"], default="top",
                        help="partition: the partition alone, to try the script before the top is routed")
    parser.add_argument("--build", default="build", help="folder holding top/ and partition/")
    parser.add_argument("--odb", help="partition alone: a placed database, timed with estimated parasitics")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNER_TAGS), default=["slow", "fast"])
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--selftest", action="store_true",
                        help="a func SDC with a 100 ps clock must fail at the slow corner")
    arguments = parser.parse_args()
    work = os.path.join(common.CHECKS_BUILD, f"flat_{arguments.level}" + ("_selftest" if arguments.selftest else ""))
    partition_build = os.path.join(arguments.build, "partition")
    top_build = os.path.join(arguments.build, "top")

    def inputs():
        """Netlists, parasitics and instances of the run; every missing file is named."""
        design = common.DESIGNS[arguments.level]
        if arguments.level == "partition" and arguments.odb:
            return {"CHECK_ODB": common.require_file(arguments.odb, "database"), "CHECK_NETLISTS": "",
                    "CHECK_SPEF": "", "CHECK_PARTITION_SPEF": "", "CHECK_INSTANCES": "", "CHECK_DESIGN": design}
        needed = [netlist_of(partition_build), os.path.join(partition_build, "8_final.spef")]
        if arguments.level == "top":
            needed = [netlist_of(top_build), os.path.join(top_build, "8_final.spef")] + needed
        missing = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if missing:
            common.fail(f"missing {', '.join(missing)}")
        if arguments.level == "partition":
            return {"CHECK_ODB": "", "CHECK_NETLISTS": needed[0], "CHECK_SPEF": needed[1],
                    "CHECK_PARTITION_SPEF": "", "CHECK_INSTANCES": "", "CHECK_DESIGN": design}
        instances = " ".join(f"u_partition{part}" for part in range(common.package_constant("PARTITIONS")))
        return {"CHECK_ODB": "", "CHECK_NETLISTS": f"{needed[0]} {needed[2]}", "CHECK_SPEF": needed[1],
                "CHECK_PARTITION_SPEF": needed[3], "CHECK_INSTANCES": instances, "CHECK_DESIGN": design}

    def session(setting, mode, corner, sdc):
        path = os.path.join(work, f"{mode}_{corner}.txt")
        environment = dict(os.environ, CHECK_OUT=path, CHECK_CORNER_TAG=CORNER_TAGS[corner], CHECK_SDC=sdc, **setting)
        tool = ["openroad", "-exit", "-no_init", "-threads", "2"] if setting["CHECK_ODB"] else ["sta", "-no_init", "-exit"]
        common.run_tool(tool + ["checks/flat_timing.tcl"], os.path.join(work, f"{mode}_{corner}.log"),
                        arguments.timeout, env=environment)
        return read_result(path)

    def body():
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        setting = inputs()
        design = setting["CHECK_DESIGN"]
        runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
        modes = ["shift"] if arguments.selftest else arguments.modes
        sdcs = {mode: common.require_file(f"constraints/{design}.{mode}.sdc", "constraints") for mode in modes}
        if arguments.selftest:
            return selftest(setting, sdcs)

        with ThreadPoolExecutor(max_workers=min(6, len(runs))) as pool:
            futures = {run: pool.submit(session, setting, run[0], run[1], sdcs[run[0]]) for run in runs}
            results = {run: future.result() for run, future in futures.items()}

        source = setting["CHECK_ODB"] or setting["CHECK_NETLISTS"]
        print(f"{design} from {source}, {results[runs[0]]['parasitics']}"
              + (f", partitions {setting['CHECK_INSTANCES']}" if setting["CHECK_INSTANCES"] else ", no partition boundary"))
        print(f"{'mode':6} {'corner':6} {'setup ps':>9} {'hold ps':>8} {'boundary setup':>14} {'boundary hold':>13} "
              f"{'unannotated':>11}")
        missed = []
        for (mode, corner), result in results.items():
            boundary_setup = result.get("boundary_setup")
            boundary_hold = result.get("boundary_hold")
            print(f"{mode:6} {corner:6} {result['setup']:9.1f} {result['hold']:8.1f} "
                  f"{'-' if boundary_setup is None else f'{boundary_setup:.1f}':>14} "
                  f"{'-' if boundary_hold is None else f'{boundary_hold:.1f}':>13} {result['unannotated']:11}")
            if result["setup"] < 0 or result["hold"] < 0:
                missed.append(f"{mode}/{corner}")
            if setting["CHECK_SPEF"] and result["unannotated"]:
                missed.append(f"{mode}/{corner} unannotated")
        print(f"worst paths in {work}/MODE_CORNER.txt.paths")
        setup = min(result["setup"] for result in results.values())
        hold = min(result["hold"] for result in results.values())
        closing = f"worst setup {setup:.1f} ps, worst hold {hold:.1f} ps over {len(results)} mode and corner runs"
        if missed:
            common.fail(f"{closing}; missed in {', '.join(missed)}")
        return closing

    def selftest(setting, sdcs):
        """The shift constraints as they are must meet setup at the slow corner, and with
        the clock cut to 100 ps they must not."""
        with open(sdcs["shift"]) as source:
            text = source.read()
        text, count = re.subn(r"create_clock -name clk -period \S+", "create_clock -name clk -period 100", text)
        if count != 1:
            common.fail("no create_clock line to cut in the shift constraints")
        cut = os.path.join(work, "cut_clock.sdc")
        with open(cut, "w") as bad:
            bad.write(text)
        plain = session(setting, "shift", "slow", sdcs["shift"])
        os.makedirs(os.path.join(work, "cut"))
        bad = session(setting, "cut/shift", "slow", cut)
        print(f"shift slow setup {plain['setup']:.1f} ps as constrained, {bad['setup']:.1f} ps with a 100 ps clock")
        if plain["setup"] < 0:
            common.fail("the plain shift run already misses setup, so the cut proves nothing")
        if bad["setup"] >= 0:
            common.fail("the 100 ps clock passed")
        return "the cut clock failed setup and the plain one passed"

    common.run_main("flat_timing self-test" if arguments.selftest else "flat_timing", body)


if __name__ == "__main__":
    main()

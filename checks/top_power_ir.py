#!/usr/bin/env python3
"""Power and static IR drop of the routed top, standing in for sign-off's power and ir checks.

Sign-off stops at the top on the locked macro power of fakeregfile_128x64, which sits
only inside the partitions. Here each partition draws its own sign-off run's power, each
table SRAM its locked macro power, and the top's cells their power at a fixed activity.
"""

import argparse
import json
import os
import re
import shutil
import tomllib

import check_common as common

SUPPLY_V = 0.7
LIMITS = "signoff/interleaver_top.limits.toml"


def read_result(path):
    common.require_file(path, "power result")
    result = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 2:
                common.fail(f"unreadable line in {path}: {line.strip()}")
            try:
                result[fields[0]] = float(fields[1])
            except ValueError:
                common.fail(f"no figure for {fields[0]} in {path}: {line.strip()}")
    for key in ("cells_mw", "fixed_mw"):
        if key not in result:
            common.fail(f"{path} gives no {key}")
    return result


def read_drops(log):
    """Worst static drop of each net, from the grid analysis reports in the log (V)."""
    drops = {}
    net = None
    with open(log) as report:
        for line in report:
            found = re.match(r"Net\s*:\s*(\S+)", line)
            if found:
                net = found.group(1)
            found = re.match(r"Worstcase IR drop\s*:\s*(\S+)\s*V", line)
            if found:
                if net is None:
                    common.fail(f"a worst drop with no net in {log}")
                drops[net] = float(found.group(1))
                net = None
    for net in ("VDD", "VSS"):
        if net not in drops:
            common.fail(f"no grid analysis report for {net} in {log}")
    return drops


def partition_power(build):
    report = os.path.join(build, "signoff", "partition", "report.json")
    common.require_file(report, "the partition's sign-off report")
    with open(report) as source:
        figures = json.load(source).get("figures", {})
    if "power_mw" not in figures:
        common.fail(f"{report} has no power_mw figure")
    return float(figures["power_mw"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--activity", type=float, default=0.2, help="toggles a cycle on every data net")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true",
                        help="the partitions at 20 times their power must fail")
    arguments = parser.parse_args()
    work = os.path.join(common.CHECKS_BUILD, "top_power_ir" + ("_selftest" if arguments.selftest else ""))

    def body():
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        with open(common.require_file(LIMITS, "limits")) as source:
            limits = tomllib.loads(source.read())
        limit_pct = float(limits["limits"]["ir_drop_pct"])
        table_mw = float(limits["power"]["macro_mw"]["fakeram7_256x32"])
        block_mw = partition_power(arguments.build) * (20 if arguments.selftest else 1)
        top = os.path.join(arguments.build, "top")
        setting = {
            "CHECK_ODB": common.require_file(os.path.join(top, "8_final.odb"), "database"),
            "CHECK_SPEF": common.require_file(os.path.join(top, "8_final.spef"), "parasitics"),
            "CHECK_PARTITION_LIB": common.require_file(
                os.path.join(arguments.build, "partition", "abstract", "interleaver_partition_typical.lib"),
                "partition view"),
            "CHECK_SDC": common.require_file("constraints/interleaver_top.func.sdc", "constraints"),
            "CHECK_ACTIVITY": str(arguments.activity),
            "CHECK_SUPPLY_V": str(SUPPLY_V),
            "CHECK_FIXED_MW": f"interleaver_partition {block_mw} fakeram7_256x32 {table_mw}",
        }
        path = os.path.join(work, "result.txt")
        log = os.path.join(work, "run.log")
        common.run_tool(["openroad", "-exit", "-no_init", "-threads", "4", "checks/top_power_ir.tcl"],
                        log, arguments.timeout, env=dict(os.environ, CHECK_OUT=path, **setting))
        result = read_result(path)
        volts = read_drops(log)
        total = result["cells_mw"] + result["fixed_mw"]
        drops = {net: 100.0 * volts[net] / SUPPLY_V for net in ("VDD", "VSS")}
        print(f"top cells {result['cells_mw']:.1f} mW at activity {arguments.activity}, partitions "
              f"{block_mw:.1f} mW each, table SRAMs {table_mw:.1f} mW each, total {total:.1f} mW")
        for net, drop in drops.items():
            print(f"{net}: worst static drop {1e3 * volts[net]:.2f} mV, {drop:.2f}% "
                  f"(at most {limit_pct}%)")
        closing = (f"total {total:.1f} mW; drop VDD {drops['VDD']:.2f}%, VSS {drops['VSS']:.2f}% "
                   f"against {limit_pct}%")
        over = [net for net, drop in drops.items() if drop > limit_pct]
        if arguments.selftest:
            if not over:
                common.fail(f"the partitions at 20 times their power passed: {closing}")
            return f"the partitions at 20 times their power failed: {closing}"
        if over:
            common.fail(closing)
        return closing

    common.run_main("top_power_ir self-test" if arguments.selftest else "top_power_ir", body)


if __name__ == "__main__":
    main()

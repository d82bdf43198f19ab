#!/usr/bin/env python3
"""Utilization, channels between partitions, and clock skew and insertion delay at the registers."""

import argparse
import math
import os
import shutil

import check_common as common

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.5
CHANNEL_MAX_UM = 12.0
PARTITION = "interleaver_partition"
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
ROUTED = ("7_route", "8_final")


def read_figures(path):
    common.require_file(path, "figures file")
    figures = {"blocks": [], "latency": []}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if key in ("die", "core"):
                    figures[key] = [float(value) for value in fields[1:5]]
                elif key == "area":
                    figures["area"] = dict(zip(("cells", "taps", "macros", "fill"), map(float, fields[1:5])))
                elif key == "block":
                    figures["blocks"].append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
                elif key == "latency":
                    figures["latency"].append(float(fields[2]))
                elif key in ("tree_nets", "latency_count"):
                    figures[key] = int(fields[1])
                elif key == "parasitics":
                    figures[key] = " ".join(fields[1:])
                else:
                    raise ValueError(key)
            except (ValueError, IndexError):
                common.fail(f"{path}:{number} unreadable: {line.strip()}")
    for key in ("die", "core", "area", "tree_nets", "latency_count", "parasitics"):
        if key not in figures:
            common.fail(f"{path} has no {key} line")
    return figures


def judge_area(figures, stage, level):
    core = figures["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = figures["area"]
    used = area["cells"] + area["taps"] + area["macros"]
    utilization = 100.0 * used / core_area
    print(f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, cells {area['cells']:.0f} um2, "
          f"taps {area['taps']:.0f} um2, macros {area['macros']:.0f} um2")
    if level == "partition":
        outline = used / (UTILIZATION_PCT / 100.0)
        width = math.sqrt(outline / ASPECT)
        print(f"outline at {UTILIZATION_PCT:.0f}% and 3:2 from this area: {width:.1f} x {width * ASPECT:.1f} um core")
    if level != "partition":
        print(f"info utilization {utilization:.1f}% at {stage}; the {UTILIZATION_PCT:.0f}% target is the partitions' own")
        return utilization, False
    if stage in ROUTED:
        missed = abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT
        print(f"{'FAIL' if missed else 'ok  '} utilization {utilization:.1f}% of the routed layout, "
              f"target {UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE_PCT:.0f}")
        return utilization, missed
    print(f"info utilization {utilization:.1f}% at {stage}, judged on the routed layout only")
    return utilization, False


def judge_channels(figures, level):
    partitions = sorted((box for _, master, box in figures["blocks"] if master == PARTITION), key=lambda box: box[0])
    if level == "partition":
        print("info no channels at the partition level")
        return None, False
    if len(partitions) < 2:
        print(f"FAIL {len(partitions)} partition instances found, channels need at least 2")
        return None, True
    widths = [right[0] - left[2] for left, right in zip(partitions, partitions[1:])]
    missed = any(width < 0 or width > CHANNEL_MAX_UM for width in widths)
    shown = ", ".join(f"{width:.2f}" for width in widths)
    print(f"{'FAIL' if missed else 'ok  '} channels between partitions {shown} um, limit {CHANNEL_MAX_UM:.0f} um")
    return max(widths), missed


def judge_clock(figures, corner):
    if figures["tree_nets"] == 0:
        print(f"FAIL {corner}: no clock tree in this database, skew needs 5_cts or later")
        return None, True
    if not figures["latency"]:
        print(f"FAIL {corner}: no register clock latency measured")
        return None, True
    latency = figures["latency"]
    skew = max(latency) - min(latency)
    mean = sum(latency) / len(latency)
    print(f"     {corner}: {len(latency)} registers, insertion {min(latency):.1f} to {max(latency):.1f} ps "
          f"(mean {mean:.1f}), skew {skew:.1f} ps, {figures['parasitics']}")
    return skew, False


def block_views(partition_build, corner):
    """The partition's timing view of one corner, under its role or its Liberty tag."""
    for suffix in (corner, CORNER_TAGS[corner]):
        path = os.path.join(partition_build, "abstract", f"{PARTITION}_{suffix}.lib")
        if os.path.isfile(path):
            return path
    common.fail(f"no {corner} timing view of the partition in {partition_build}/abstract")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(common.DESIGNS), default="partition")
    parser.add_argument("--build", help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--odb", help="database (default the latest stage from 4_place on)")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNER_TAGS), default=["slow", "fast"])
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true",
                        help="routed figures at 58% with a 14 um channel must fail")
    arguments = parser.parse_args()
    build = arguments.build or f"build/{arguments.level}"
    design = common.DESIGNS[arguments.level]
    work = os.path.join(common.CHECKS_BUILD, f"layout_{arguments.level}" + ("_selftest" if arguments.selftest else ""))

    def measure(odb, corner):
        path = os.path.join(work, f"figures_{corner}.txt")
        stage = os.path.basename(odb)[:-len(".odb")]
        spef = os.path.join(os.path.dirname(odb), f"{stage}.spef") if stage == "8_final" else ""
        views = ""
        if arguments.level == "top":
            partition_build = os.path.join(os.path.dirname(build.rstrip("/")), "partition")
            views = block_views(partition_build, corner)
        environment = dict(os.environ, CHECK_ODB=odb, CHECK_OUT=path, CHECK_CORNER_TAG=CORNER_TAGS[corner],
                           CHECK_SDC=f"constraints/{design}.func.sdc", CHECK_SPEF=spef if os.path.isfile(spef) else "",
                           CHECK_BLOCK_LIBS=views)
        common.run_tool(["openroad", "-exit", "-no_init", "-threads", "4", "checks/layout_figures.tcl"],
                        os.path.join(work, f"openroad_{corner}.log"), arguments.timeout, env=environment)
        return read_figures(path)

    def body():
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        if arguments.selftest:
            bad = os.path.join(work, "figures_bad.txt")
            with open(bad, "w") as figures:
                figures.write("die 0 0 420 200\ncore 0 0 420 200\narea 30000 1000 17720 0\ntree_nets 0\n"
                              "latency_count 0\nparasitics estimated from placement\n")
                for part in range(4):
                    x = 2 + part * (92 + 14)
                    figures.write(f"block u_partition{part} {PARTITION} {x} 2 {x + 92} 137\n")
            results = {corner: read_figures(bad) for corner in ["slow"]}
            stage = "8_final"
        else:
            odb = arguments.odb or common.latest_database(build)
            stage = os.path.basename(odb)[:-len(".odb")]
            results = {corner: measure(odb, corner) for corner in arguments.corners}
            print(f"{design} at {stage} from {odb}")
        first = results[next(iter(results))]
        utilization, area_missed = judge_area(first, stage, arguments.level)
        channel, channel_missed = judge_channels(first, arguments.level)
        skews = {}
        clock_missed = False
        for corner, figures in results.items():
            skews[corner], missed = judge_clock(figures, corner)
            clock_missed = clock_missed or missed
        shown = ", ".join(f"{corner} {skew:.1f} ps" for corner, skew in skews.items() if skew is not None)
        closing = (f"utilization {utilization:.1f}%" + (f", widest channel {channel:.2f} um" if channel is not None else "")
                   + (f", register skew {shown}" if shown else ""))
        if area_missed or channel_missed or clock_missed:
            common.fail(closing)
        return closing

    if arguments.selftest:
        try:
            body()
        except common.CheckFailure as error:
            print(f"layout_figures self-test: PASS the bad figures failed as expected ({error})")
            return
        print("layout_figures self-test: FAIL the bad figures passed")
        raise SystemExit(1)
    common.run_main("layout_figures", body)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold a placed or routed level to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

DESIGNS = {"partition": "interleaver_partition", "top": "interleaver_top"}
STAGES = ["8_final", "7_route", "6_grt", "5_cts", "4_place", "3_pdn", "2_floorplan"]

# utilization of the routed layout at the final outline
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0

# scan
CHAIN_MAX = 400
CHAIN_SPREAD = 0.10

# signal layers, and the edge of each port (first matching pattern wins)
MAX_LAYER = {"partition": "M6", "top": "M7"}
SIDES = {
    "partition": [("lane_*", "south"), ("llr_out*", "south"), ("*", "north")],
    "top": [("lane_*", "south"), ("llr_out*", "south"), ("llr_in*", "north"),
            ("cfg_*", "west"), ("clk", "west"), ("rst_n", "west"), ("scan_*", "west"),
            ("test_mode", "west")],
}


class Result:
    def __init__(self):
        self.failed = 0

    def line(self, verdict, item, detail):
        print(f"{verdict:4} {item}: {detail}")
        if verdict == "FAIL":
            self.failed += 1


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else 99


def package_constant(name):
    with open("rtl/ilv_pkg.sv") as package:
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package.read())
    if not found:
        sys.exit(f"check_targets: {name} is not in rtl/ilv_pkg.sv")
    return int(found.group(1))


def make_setting(path, name):
    with open(path) as settings:
        found = re.search(rf"^{name}\s*:?=\s*(\S+)", settings.read(), re.MULTILINE)
    return found.group(1) if found else None


def floorplan_halo(level):
    path = f"flow/{level}_floorplan.tcl"
    if not os.path.exists(path):
        return None
    with open(path) as script:
        text = script.read()
    values = [float(v) for v in re.findall(r"^set macro_halo_[xy]\s+([\d.]+)", text, re.MULTILINE)]
    return min(values) if values else None


def run_dump(odb):
    handle, path = tempfile.mkstemp(prefix="targets_", suffix=".txt")
    os.close(handle)
    environment = dict(os.environ, FLOW_IN=odb, FLOW_OUT=path)
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "flow/scripts/dump_targets.tcl"]
    done = subprocess.run(command, env=environment, capture_output=True, text=True)
    if done.returncode != 0:
        sys.stderr.write(done.stdout[-2000:] + done.stderr[-2000:])
        sys.exit(f"check_targets: reading {odb} failed")
    return path


def read_dump(path):
    facts = {"macros": [], "pins": []}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("die", "core"):
                facts[key] = [float(v) for v in fields[1:5]]
            elif key == "routing_layers":
                facts[key] = fields[1:3]
            elif key == "area":
                facts[key] = [float(v) for v in fields[1:4]]
            elif key == "macro":
                facts["macros"].append({
                    "name": fields[1], "master": fields[2], "orient": fields[3], "status": fields[4],
                    "box": [float(v) for v in fields[5:9]], "halo": fields[9] == "1",
                    "row_gap": float(fields[10]), "cell_gap": float(fields[11])})
            elif key == "pin":
                facts["pins"].append({"name": fields[1], "layer": fields[2],
                                      "box": [float(v) for v in fields[3:7]] if len(fields) >= 7 else None})
    return facts


def read_chains(path):
    chains = []
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            chain, length, first, last = line.split()[:4]
            chains.append((int(chain), int(length), first, last))
    return chains


def side_of(box, die):
    x0, y0, x1, y1 = box
    edges = []
    if x0 <= die[0] + 0.01:
        edges.append("west")
    if x1 >= die[2] - 0.01:
        edges.append("east")
    if y0 <= die[1] + 0.01:
        edges.append("south")
    if y1 >= die[3] - 0.01:
        edges.append("north")
    return edges


def routed_layers(def_path):
    layers = set()
    in_nets = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                for found in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", line):
                    layers.add(found.group(1))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=DESIGNS, required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--odb", help="database to check (default: the level's latest stage)")
    parser.add_argument("--dump", help="facts already read from a database")
    parser.add_argument("--chains", help="scan chain report (default: BUILD/reports/scan_chains.txt)")
    args = parser.parse_args()
    level = args.level
    result = Result()

    # database facts
    odb = args.odb
    if args.dump:
        dump = args.dump
        source = args.dump
    else:
        if not odb:
            found = [f"{args.build}/{stage}.odb" for stage in STAGES if os.path.exists(f"{args.build}/{stage}.odb")]
            if not found:
                result.line("FAIL", "database", f"no stage database in {args.build}")
                return 1
            odb = found[0]
        dump = run_dump(odb)
        source = odb
    facts = read_dump(dump)
    final = os.path.basename(source).startswith("8_final")
    print(f"checking {level} from {source}")

    # utilization
    cells, macros, core = facts["area"]
    utilization = 100.0 * (cells + macros) / core
    if level != "partition":
        # The requirements set the 54% for the partition's outline. The top's core holds the
        # partitions as macros, so its figure is reported and not judged.
        result.line("INFO", "utilization", f"{utilization:.1f}% of {core:.0f} um2 with the partitions as "
                    f"macros; the {UTILIZATION_PCT:.0f}% target is the partition's")
    elif final:
        verdict = "PASS" if abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT else "FAIL"
        result.line(verdict, "utilization", f"{utilization:.1f}% of {core:.0f} um2, target {UTILIZATION_PCT:.0f}%")
    else:
        result.line("INFO", "utilization", f"{utilization:.1f}% of {core:.0f} um2 before routing, "
                    f"judged against {UTILIZATION_PCT:.0f}% on the routed layout")

    # macros: placement, orientation, keep-outs
    halo = floorplan_halo(level)
    if not facts["macros"]:
        result.line("FAIL", "macros", "no macro in the database")
    if halo is None or halo <= 0:
        result.line("FAIL", "keep-out setting", f"no macro_halo_x/y above 0 in flow/{level}_floorplan.tcl")
    for macro in facts["macros"]:
        name = macro["name"]
        if macro["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            result.line("FAIL", f"macro {name}", f"not placed ({macro['status']})")
        if macro["orient"] != "R0":
            result.line("FAIL", f"orientation {name}", f"{macro['orient']}, not R0")
        if halo and halo > 0:
            clear = min(macro["row_gap"], macro["cell_gap"])
            if clear + 0.001 < halo and not macro["halo"]:
                result.line("FAIL", f"keep-out {name}", f"rows or cells {clear:.3f} um away, keep-out {halo} um")
    placed = sum(1 for m in facts["macros"] if m["orient"] == "R0")
    result.line("INFO", "macros", f"{len(facts['macros'])} found, {placed} in R0, keep-out {halo} um")

    # pin sides
    misses = []
    for pin in facts["pins"]:
        expected = next(side for pattern, side in SIDES[level] if fnmatch.fnmatchcase(pin["name"], pattern.replace("[", "[[]")))
        if pin["box"] is None:
            misses.append(f"{pin['name']} unplaced")
        elif expected not in side_of(pin["box"], facts["die"]):
            misses.append(f"{pin['name']} not on the {expected} edge")
    if misses:
        result.line("FAIL", "pin sides", f"{len(misses)} of {len(facts['pins'])}: " + ", ".join(misses[:8]))
    else:
        result.line("PASS", "pin sides", f"{len(facts['pins'])} pins on their edges")

    # routing layers: the flow's settings, the pins and, once routed, the wires
    limit = MAX_LAYER[level]
    setting = make_setting(f"flow/{level}.mk", f"{level}_MAX_ROUTING_LAYER")
    stored = facts.get("routing_layers", ["none", "none"])[1]
    high_pins = [p["name"] for p in facts["pins"] if p["layer"] != "none" and layer_number(p["layer"]) > layer_number(limit)]
    problems = []
    if setting != limit:
        problems.append(f"flow/{level}.mk sets {setting}")
    if layer_number(stored) > layer_number(limit):
        problems.append(f"the database routes up to {stored}")
    if high_pins:
        problems.append(f"{len(high_pins)} pins above {limit}: " + ", ".join(high_pins[:8]))
    result.line("FAIL" if problems else "PASS", "routing layer settings",
                "; ".join([f"setting {setting}, database {stored}, limit {limit}"] + problems))
    def_path = f"{args.build}/8_final.def"
    if final and os.path.exists(def_path):
        used = routed_layers(def_path)
        high = sorted(l for l in used if layer_number(l) > layer_number(limit))
        result.line("FAIL" if high else "PASS", "routed signal layers", f"{' '.join(sorted(used))}, limit {limit}")
    elif final:
        result.line("FAIL", "routed signal layers", f"{def_path} is missing")

    # scan chains
    expected = package_constant("SCAN_CHAINS_PART" if level == "partition" else "SCAN_CHAINS_TOP")
    chain_path = args.chains or f"{args.build}/reports/scan_chains.txt"
    ports = sum(1 for p in facts["pins"] if re.fullmatch(r"scan_in\[\d+\]", p["name"]))
    if not os.path.exists(chain_path):
        result.line("FAIL", "scan chains", f"{chain_path} is missing")
    else:
        chains = read_chains(chain_path)
        lengths = [length for _, length, _, _ in chains]
        problems = []
        if len(chains) != expected:
            problems.append(f"{len(chains)} chains, {expected} planned")
        if level == "partition" and ports != expected:
            problems.append(f"{ports} scan_in ports")
        if lengths and max(lengths) > CHAIN_MAX:
            problems.append(f"longest {max(lengths)}, limit {CHAIN_MAX}")
        if lengths and max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
            problems.append(f"lengths {min(lengths)} to {max(lengths)}, more than 10% apart")
        detail = f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
        result.line("FAIL" if problems else "PASS", "scan chains", "; ".join([detail] + problems))

        # across both levels
        other = "top" if level == "partition" else "partition"
        other_path = os.path.join(os.path.dirname(os.path.normpath(args.build)), other, "reports", "scan_chains.txt")
        if os.path.exists(other_path):
            every = lengths + [length for _, length, _, _ in read_chains(other_path)]
            spread_ok = max(every) <= (1 + CHAIN_SPREAD) * min(every)
            result.line("PASS" if spread_ok else "FAIL", "scan chains across levels",
                        f"{min(every)} to {max(every)} flops with {other_path}")
        else:
            result.line("SKIP", "scan chains across levels", f"{other_path} is not built")

    print(f"{'FAIL' if result.failed else 'PASS'}: {result.failed} target(s) missed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())

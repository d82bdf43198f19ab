"""Builds the AGU bench and runs it for every listed block size and partition."""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))

import agu_image  # noqa: E402

CASES_FILE = ROOT / "tests" / "cases" / "agu" / "agu_sizes.txt"


def listed_cases():
    cases = []
    for line in CASES_FILE.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            standard, size = line.split()
            cases.append((standard, int(size)))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "agu"))
    parser.add_argument("cases", nargs="*", help="STD:K")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    cases = [(c.split(":")[0], int(c.split(":")[1])) for c in args.cases] or listed_cases()

    binary = build / "agu_lane_tb.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-c", str(HERE / "files.f")],
                   cwd=ROOT, check=True, stderr=subprocess.DEVNULL)

    failures = 0
    for standard, size in cases:
        folder = build / ("%s%d" % (standard, size))
        agu_image.write_case(standard, size, folder)
        shares = agu_image.banks.geometry(standard, size)[1]
        for part in range(4):
            if not any(shares[4 * part:4 * part + 4]):
                continue
            result = subprocess.run(["vvp", "-n", str(binary), "+case=%s" % folder, "+partition=%d" % part],
                                    cwd=ROOT, capture_output=True, text=True)
            lines = result.stdout.splitlines()
            verdict = [l for l in lines if l.startswith(("PASS", "FAIL"))]
            first = [l for l in lines if l.startswith("FIGURE agu_first_run_cycles")]
            ok = bool(verdict) and verdict[0].startswith("PASS")
            failures += not ok
            print("%-5s %5d partition %d: %s %s" % (standard, size, part, "pass" if ok else "FAIL",
                                                     first[0].split()[-1] if first else ""))
            if not ok:
                print("\n".join(lines[:12]))
    print("agu bench: %d failures" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

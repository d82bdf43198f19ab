"""Helpers shared by the project's own checks."""

import os
import re
import subprocess
import sys

DESIGNS = {"partition": "interleaver_partition", "top": "interleaver_top"}
STAGES = ["8_final", "7_route", "6_grt", "5_cts", "4_place", "3_pdn", "2_floorplan"]
CHECKS_BUILD = "build/checks"
CELL_FLAVOR = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")


class CheckFailure(Exception):
    """A miss, or anything that the check could not read or run."""


def fail(message):
    raise CheckFailure(message)


def run_main(name, body):
    """Run a check's body, turning every failure into one closing line and exit 1."""
    try:
        closing = body()
    except CheckFailure as error:
        print(f"{name}: FAIL {error}")
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"{name}: FAIL could not run: {error.__class__.__name__}: {error}")
        sys.exit(1)
    print(f"{name}: PASS {closing}")


def require_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} is missing or empty")
    return path


def latest_database(build, earliest="4_place"):
    """The latest stage database at or after the named stage."""
    for stage in STAGES[:STAGES.index(earliest) + 1]:
        path = os.path.join(build, f"{stage}.odb")
        if os.path.isfile(path):
            return path
    fail(f"no database at or after {earliest} in {build}")


def package_constant(name):
    with open("rtl/ilv_pkg.sv") as package:
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package.read())
    if not found:
        fail(f"{name} is not in rtl/ilv_pkg.sv")
    return int(found.group(1))


def run_tool(command, log, timeout, env=None, cwd=None):
    """Run a tool with its output in a log; a crash or a time-out is a failure."""
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    with open(log, "w") as output:
        try:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  env=env, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, log in {log}")
    if done.returncode != 0:
        with open(log) as output:
            lines = output.read().splitlines()
        errors = list(dict.fromkeys(line for line in lines
                                   if re.search(r"\berror\b", line, re.IGNORECASE) and "warning" not in line))
        for line in errors[:12] or lines[-20:]:
            print(line)
        fail(f"{command[0]} exited with {done.returncode}, log in {log}")


def write_netlist(odb, out, timeout=600):
    """Verilog netlist of a database, written by an OpenROAD session."""
    require_file(odb, "database")
    environment = dict(os.environ, CHECK_ODB=odb, CHECK_OUT=out)
    run_tool(["openroad", "-exit", "-no_init", "-threads", "1", "checks/write_netlist.tcl"],
             out + ".log", timeout, env=environment)
    require_file(out, "netlist written from")
    return out


def one_flavor(text):
    """Cell names mapped to the RVT flavour, the only one with kit simulation models."""
    return CELL_FLAVOR.sub(r"\1_R", text)

# Command line

import argparse
import sys

from . import banks, cases, checks, estimate, hspa, lte, package


def vectors(arguments):
    standard = banks.standard_name(arguments.standard)
    print("\n".join(cases.vector_lines(standard, arguments.size, arguments.direction)))
    return True


def config(arguments):
    standard = banks.standard_name(arguments.standard)
    print("\n".join(cases.config_lines(standard, arguments.sizes)))
    return True


def tables(arguments):
    size = arguments.size
    prm = hspa.parameters(size)
    prn = hspa.pruning(size)
    width = hspa.lane_width(size)
    multiplier, shift = hspa.reciprocal(width)
    print("K %d R %d C %d p %d v %d W %d reciprocal %d >> %d" % (
        size, prm.rows, prm.columns, prm.p, prm.v, width, multiplier, shift))
    print("whole pruned rows %d, partial row %d (matrix row %d)" % (
        prn.whole_rows, prn.partial_row, prn.partial_matrix_row))
    print("running count per 16 columns: %s" % " ".join(map(str, prn.running_count)))
    print("pruned columns: %s" % " ".join(str(j) for j, bit in enumerate(prn.column_map) if bit))
    print("# row T T_inverse r r_inverse row_base pruned_above row_pruned")
    for i, entry in enumerate(hspa.row_file(size)):
        print("%d %d %d %d %d %d %d %d" % (i, entry["T"], entry["T_inverse"], entry["r"], entry["r_inverse"],
                                           entry["row_base"], prn.pruned_above[i], prn.row_pruned[i]))
    print("# lane share start_dir1(row,column) start_dir0(row,column)")
    for lane, (share, state) in enumerate(zip(hspa.lane_shares(size), hspa.start_states(size))):
        if state:
            print("%d %d %d,%d %d,%d" % (lane, share, *state[1], *state[0]))
    print("# word column log")
    column, log = hspa.table(size)
    for x in range(hspa.TABLE_WORDS):
        print("%d %d %d" % (x, column[x], log[x]))
    return True


def inverses(arguments):
    print("# K f1 f2 degree d1 d2 e1 e2 e3 e4")
    for size in lte.SIZES:
        f1, f2 = lte.QPP[size]
        words = lte.config_words(size)
        print("%d %d %d %d %s" % (size, f1, f2, lte.inverse_polynomial(size)[0], " ".join(map(str, words[1:]))))
    print("# largest inverse degree: %d" % lte.max_inverse_degree())
    return True


def estimate_command(arguments):
    print(estimate.report())
    planned = package.constant("FIFO_DEPTH")
    misses = [(standard, size, direction, simulate_cycles)
              for standard, size, direction in estimate.CASES
              for simulate_cycles in [estimate.simulate(standard, size, direction, planned)["cycles"]]
              if simulate_cycles > estimate.LIMITS[standard]]
    print()
    for standard, size, direction, cycles in misses:
        print("MISS %s %d dir %d: %d cycles at FIFO depth %d, limit %d" % (
            standard, size, direction, cycles, planned, estimate.LIMITS[standard]))
    print("%d of %d cases within the limit at FIFO depth %d" % (
        len(estimate.CASES) - len(misses), len(estimate.CASES), planned))
    return not misses


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="run every self-check")
    command.add_argument("names", nargs="*")
    command.set_defaults(run=lambda a: checks.run(a.names))

    command = commands.add_parser("estimate", help="half-iteration length against FIFO depth")
    command.set_defaults(run=estimate_command)

    command = commands.add_parser("vectors", help="expected bank contents")
    command.add_argument("size", type=int)
    command.add_argument("standard")
    command.add_argument("direction", type=int, choices=(0, 1))
    command.set_defaults(run=vectors)

    command = commands.add_parser("config", help="CONFIG packet words")
    command.add_argument("standard")
    command.add_argument("sizes", type=int, nargs="+")
    command.set_defaults(run=config)

    command = commands.add_parser("tables", help="HSPA+ tables and registers for one K")
    command.add_argument("size", type=int)
    command.set_defaults(run=tables)

    command = commands.add_parser("cases", help="write the test cases into tests/cases")
    command.set_defaults(run=lambda a: cases.write())

    command = commands.add_parser("inverses", help="LTE inverse polynomials")
    command.set_defaults(run=inverses)

    arguments = parser.parse_args()
    try:
        return 0 if arguments.run(arguments) else 1
    except ValueError as error:
        print("error: %s" % error, file=sys.stderr)
        return 2


sys.exit(main())

# Test cases written from the model into tests/cases

from pathlib import Path

from . import banks, hspa, lte

DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
CONFIG = 0x10


def config_packet(standard, sizes):
    """CONFIG packet words, cfg_in_last goes with the final word."""
    if len(sizes) not in (1, 2):
        raise ValueError("one or two code-block sizes")
    for size in sizes:
        banks.geometry(standard, size)
        if standard == "hspa" and not hspa.SIZE_MIN <= size <= hspa.SIZE_MAX:
            raise ValueError("K=%d out of range" % size)
    payload = []
    for size in sizes:
        payload += lte.config_words(size) if standard == "lte" else [size]
    fields = (1 if standard == "hspa" else 0) | (2 if len(sizes) == 2 else 0)
    return [(CONFIG << 24) | (len(payload) << 16) | fields] + payload


def config_lines(standard, sizes):
    return ["%08x" % word for word in config_packet(standard, sizes)]


def vector_lines(standard, size, direction):
    width, shares = banks.geometry(standard, size)
    lines = ["# K %d standard %s direction %d width %d shares %s" % (
        size, standard, direction, width, " ".join(map(str, shares))), "# bank offset lane step"]
    for bank, sources in enumerate(banks.bank_contents(standard, size, direction)):
        for offset, source in enumerate(sources[:shares[bank]]):
            lines.append("%d %d %d %d" % (bank, offset, source[0], source[1]))
    return lines


def files():
    result = {}
    for standard, sizes in (("lte", (40,)), ("lte", (6144,)), ("lte", (4992,)), ("lte", (6144, 40)),
                            ("hspa", (40,)), ("hspa", (5114,)), ("hspa", (5114, 481))):
        name = "config_%s_%s.hex" % (standard, "_".join(map(str, sizes)))
        result[name] = config_lines(standard, sizes)
    for standard in banks.STANDARDS:
        for direction in (0, 1):
            result["banks_%s_40_dir%d.txt" % (standard, direction)] = vector_lines(standard, 40, direction)
    return result


def write():
    DIRECTORY.mkdir(parents=True, exist_ok=True)
    for name, lines in files().items():
        (DIRECTORY / name).write_text("\n".join(lines) + "\n")
        print(DIRECTORY / name)
    return True


def stale():
    """Names of case files that are missing or differ from the model."""
    return [name for name, lines in files().items()
            if not (DIRECTORY / name).is_file() or (DIRECTORY / name).read_text() != "\n".join(lines) + "\n"]

# Constants read from the RTL package, so the model follows rtl/ilv_pkg.sv

import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "ilv_pkg.sv"


def constant(name):
    text = PACKAGE.read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        raise KeyError("%s not found in %s" % (name, PACKAGE.name))
    return int(match.group(1))

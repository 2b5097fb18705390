#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Share of SLVT cells in the final netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0

# Physical-only cells carry no logic and are left out of both counts.
# Macros and every other instance, clock and repair buffers included, count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam",
            "defparam", "specify", "endspecify", "primitive", "endprimitive", "initial",
            "always", "function", "task", "generate", "endgenerate", "genvar"}


def fail(message):
    print(f"FAIL  {message}")
    print("slvt_share FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_def(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        fail("no COMPONENTS section in the DEF")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", match[2], re.M))
    if sum(masters.values()) != int(match[1]):
        fail(f"COMPONENTS declares {match[1]} instances, {sum(masters.values())} read")
    return masters


def read_verilog(text, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        cells = Counter()
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\))?\s*(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(",
                             statement, re.S)
            if match and match[1] not in KEYWORDS:
                cells[match[1]] += 1
        modules[name] = cells
    if not modules:
        fail("no module in the Verilog netlist")

    if top is None:
        used = {master for cells in modules.values() for master in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"cannot tell the top module among {', '.join(tops) or 'none'} (give --top)")
        top = tops[0]
    if top not in modules:
        fail(f"module {top} is not in the netlist")

    # Sub-modules are flattened, so a hierarchical netlist counts its leaves.
    flat = {}

    def leaves(name, depth=0):
        if depth > 64:
            fail(f"module {name} instantiates itself")
        if name not in flat:
            total = Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, number in leaves(master, depth + 1).items():
                        total[leaf] += number * count
                else:
                    total[master] += count
            flat[name] = total
        return flat[name]

    return leaves(top)


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="final netlist, .v or .def (.gz allowed)")
parser.add_argument("--top", help="top module of a Verilog netlist")
parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
arguments = parser.parse_args()

path = Path(arguments.netlist)
if not path.is_file():
    fail(f"netlist {path} not found")
if path.suffix == ".gz":
    import gzip
    text = gzip.open(path, "rt").read()
    kind = path.with_suffix("").suffix
else:
    text = path.read_text()
    kind = path.suffix
if kind == ".def":
    masters = read_def(text)
elif kind in (".v", ".sv"):
    masters = read_verilog(text, arguments.top)
else:
    fail(f"{path} is neither a DEF nor a Verilog netlist")

flavours = Counter()
physical = 0
for master, count in masters.items():
    if PHYSICAL.match(master):
        physical += count
        continue
    match = FLAVOUR.search(master)
    flavours[match[1] if match else "other"] += count

counted = sum(flavours.values())
if counted == 0:
    fail(f"no logic instance in {path}")

share = 100.0 * flavours["SL"] / counted
verdict = "PASS" if share <= arguments.limit else "FAIL"
breakdown = ", ".join(f"{name} {flavours[name]}" for name in ("L", "R", "SL", "SRAM", "other") if flavours[name])
print(f"{verdict}  SLVT share {share:5.1f} %  limit {arguments.limit:.1f} %  "
      f"({flavours['SL']} of {counted} instances; {breakdown}; {physical} fill, tap and decap left out)")
print(f"slvt_share {verdict}")
sys.exit(0 if verdict == "PASS" else 1)

#!/usr/bin/env python3
# ============================================================================
# eco_frozen_except.py
# Sign-off's frozen exceptions from a functional patch
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

WIDTH = 100


def fail(message):
    sys.exit(f"eco_frozen_except: FAIL {message}")


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def array(names, keep):
    """A TOML array of the names, wrapped, with the kept patterns first."""
    words = [quoted(name) for name in keep + names]
    lines = []
    line = " "
    for word in words:
        if len(line) + len(word) + 2 > WIDTH:
            lines.append(line.rstrip())
            line = " "
        line += f" {word},"
    if line.strip():
        lines.append(line.rstrip().rstrip(","))
    else:
        lines[-1] = lines[-1].rstrip(",")
    return "except = [\n" + "\n".join(lines) + "\n]"


def main():
    parser = argparse.ArgumentParser(description="Writes the except list of sign-off's frozen "
                                     "check from the patch summary: cells that the patch removes, "
                                     "and the registers and clock gates that it adds, which join "
                                     "the clock tree.")
    parser.add_argument("--summary", required=True, help="patch.json of the patch")
    parser.add_argument("--keep", nargs="*", default=[], help="patterns listed first, such as spare_*")
    parser.add_argument("--toml", help="sign-off configuration whose [frozen] except list is replaced")
    args = parser.parse_args()

    summary = json.loads(Path(args.summary).read_text())
    for key in ("removed", "registers_added", "gates_added"):
        if key not in summary:
            fail(f"{args.summary} has no {key}")
    names = summary["gates_added"] + summary["registers_added"] + summary["removed"]
    if len(set(names)) != len(names):
        fail("a cell is both added and removed")
    text = array(names, args.keep)
    print(f"eco_frozen_except: {len(summary['removed'])} removed cells, {len(summary['registers_added'])} "
          f"added registers, {len(summary['gates_added'])} added clock gates", file=sys.stderr)

    if not args.toml:
        print(text)
        return
    config = Path(args.toml).read_text()
    table = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", config, re.M | re.S)
    if not table:
        fail(f"{args.toml} has no [frozen] table")
    body = table.group(1)
    entry = re.search(r"^except\s*=\s*\[.*?^\]\n?", body, re.M | re.S)
    if entry:
        body = body[:entry.start()] + text + "\n" + body[entry.end():]
    else:
        body = body.rstrip("\n") + "\n" + text + "\n\n"
    Path(args.toml).write_text(config[:table.start(1)] + body + config[table.end(1):])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan chain tables and netlist for the flush testbench
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16


def fail(message):
    print(f"FAIL  {message}")
    print("scan_flush FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain report of the stitching step")
parser.add_argument("--netlist", required=True, help="final Verilog netlist")
parser.add_argument("--out", required=True, help="folder for scan_chains.svh and netlist.v")
arguments = parser.parse_args()

chain_path = Path(arguments.chains)
netlist_path = Path(arguments.netlist)
for path in (chain_path, netlist_path):
    if not path.is_file():
        fail(f"{path} not found")

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# A chain line gives the number and length, and the flops follow one a line
# from scan_in to scan_out, with the database's escapes.
chains = {}
declared = {}
current = None
for number, line in enumerate(chain_path.read_text().splitlines(), 1):
    header = re.match(r"^chain\s+(\d+)\s+length\s+(\d+)\s*$", line)
    if header:
        current = int(header[1])
        if current in chains:
            fail(f"{chain_path}:{number}: chain {current} listed twice")
        chains[current] = []
        declared[current] = int(header[2])
    elif line.strip():
        if current is None:
            fail(f"{chain_path}:{number}: flop before the first chain line")
        chains[current].append(line.strip().replace("\\", ""))

if sorted(chains) != list(range(CHAINS)):
    fail(f"the report lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
for chain, flops in chains.items():
    if len(flops) != declared[chain] or not flops:
        fail(f"chain {chain} declares length {declared[chain]} and lists {len(flops)} flops")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

text = netlist_path.read_text()
instance = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)(\s+)(\\\S+|[A-Za-z_][\w$]*)", re.M)
masters = {}
for match in instance.finditer(text):
    masters[match[5].lstrip("\\")] = match[2]
if not masters:
    fail(f"no ASAP7 cell in {netlist_path}")

# Pins of each instance, and the nets that tie cells drive
pins = {}
for match in re.finditer(r"^\s*[A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                         text, re.M | re.S):
    pins[match[1].lstrip("\\")] = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", match[2]))
tied_low = {connections.get("L") for name, connections in pins.items() if masters.get(name) == "TIELOx1"}
tied_low.discard(None)

# A spare flop stands outside the chains. It is told apart by its clock,
# scan enable and scan input, which a tie cell holds low, so it never
# captures or shifts.
scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
spares = {name for name in scan_flops
          if all(pins.get(name, {}).get(pin) in tied_low for pin in ("CLK", "SE", "SI"))}
listed = [flop for flops in chains.values() for flop in flops]
problems = []
for flop in listed:
    if flop not in masters:
        problems.append(f"{flop} of the report is not in the netlist")
    elif flop not in scan_flops:
        problems.append(f"{flop} is a {masters[flop]}, not a scan flop")
seen = set()
for flop in listed:
    if flop in seen:
        problems.append(f"{flop} is listed twice")
    seen.add(flop)
for flop in sorted(scan_flops - seen - spares):
    problems.append(f"scan flop {flop} is in no chain")
for flop in sorted(spares & seen):
    problems.append(f"scan flop {flop} is in a chain with its clock tied low")
# The reset synchronisers and the readies are the only flops with an
# asynchronous clear, which has no scan twin, so they stand outside the chains.
cleared = sorted(name for name, master in masters.items() if master.startswith("DFFASRHQNx1"))
plain = sorted(name for name, master in masters.items()
               if re.match(r"^DFF|^DHL|^DLL", master) and name not in cleared)
for flop in plain:
    problems.append(f"{flop} is a {masters[flop]} outside the chains")
if spares:
    print(f"note  {len(spares)} spare scan flops with clock, scan enable and scan input tied low, outside the chains")
if cleared:
    print(f"note  {len(cleared)} flops with an asynchronous clear, outside the chains")
if problems:
    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    fail(f"{len(problems)} mismatches between the chain report and the netlist")

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# The kit ships models of the RVT cells only. The flavours share logic, so
# the simulated copy of the netlist takes the RVT names.
(out / "netlist.v").write_text(instance.sub(r"\1\2_ASAP7_75t_R\4\5", text))

lines = [f"localparam int CHAINS = {CHAINS};",
         f"localparam int LENGTHS [CHAINS] = '{{{', '.join(str(len(chains[c])) for c in range(CHAINS))}}};",
         f"localparam int LONGEST = {max(len(flops) for flops in chains.values())};",
         "",
         "function automatic void check_positions(int edges);"]
for chain in range(CHAINS):
    for position, flop in enumerate(chains[chain], 1):
        lines.append(f"  check_flop({chain}, {position}, edges, dut.\\{flop} .QN, \"{flop.replace(chr(34), '')}\");")
lines.append("endfunction")
(out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

print(f"scan_flush: {CHAINS} chains, {len(listed)} flops, lengths "
      f"{min(len(f) for f in chains.values())} to {max(len(f) for f in chains.values())}")

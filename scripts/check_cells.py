#!/usr/bin/env python3
# Banned cells and SLVT share of a netlist
#
# Usage: python3 scripts/check_cells.py NETLIST DONT_USE [NETLIST DONT_USE ...]
# Fails when a netlist holds a cell of its dont-use list (banned_cells) or
# when more than 32% of its standard-cell instances are SLVT (slvt_share).

import re
import sys

SLVT_LIMIT_PCT = 32.0
CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

args = sys.argv[1:]
if not args or len(args) % 2:
    print("cells: FAIL usage: check_cells.py NETLIST DONT_USE [...]")
    sys.exit(1)

failed = False
for netlist, dont_use in zip(args[0::2], args[1::2]):
    # Read the banned list
    try:
        banned = {line.strip() for line in open(dont_use) if line.strip()}
        text = open(netlist).read()
    except OSError as error:
        print(f"cells: FAIL cannot read {error.filename}")
        sys.exit(1)
    if not banned:
        print(f"cells: FAIL {dont_use} is empty")
        sys.exit(1)

    # Count kit cells by flavour
    counts = {}
    for line in text.splitlines():
        match = CELL_LINE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    kit = {cell: count for cell, count in counts.items() if "_ASAP7_75t_" in cell}
    if not kit:
        print(f"cells: FAIL {netlist} holds no ASAP7 cell")
        sys.exit(1)
    total = sum(kit.values())
    slvt = sum(count for cell, count in kit.items() if cell.endswith("_SL"))
    share = 100.0 * slvt / total
    found = {cell: count for cell, count in kit.items() if cell in banned}
    print(f"cells: {netlist}: {total} standard cells, {slvt} SLVT ({share:.1f}%), {sum(found.values())} banned")

    # Report the banned cells and the SLVT share
    for cell, count in sorted(found.items()):
        print(f"cells: banned {cell} x {count}")
    if found:
        print(f"cells: FAIL banned_cells {netlist}")
        failed = True
    if share > SLVT_LIMIT_PCT:
        print(f"cells: FAIL slvt_share {netlist} {share:.1f}% over {SLVT_LIMIT_PCT}%")
        failed = True

print("cells: FAIL" if failed else "cells: PASS")
sys.exit(1 if failed else 0)

#!/usr/bin/env python3
# ============================================================================
# check_vt.py : SLVT share of the cells at both levels
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MAX_SLVT_SHARE = 0.35
SLICE_MASTER = "spc_slice"
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def count(netlist):
    flavours, blocks = Counter(), Counter()
    for master, _ in INSTANCE.findall(Path(netlist).read_text(errors="replace")):
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match and not master.startswith(PHYSICAL_CELLS):
            flavours[FLAVOURS[match[1]]] += 1
        elif master == SLICE_MASTER:
            blocks[master] += 1
    return flavours, blocks


def verdict(name, flavours, source):
    cells = sum(flavours.values())
    if not cells:
        print(f"FAIL  {name:<6} no standard cells in {source}")
        return False
    share = flavours["SLVT"] / cells
    mix = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("LVT", "SLVT", "RVT") if flavours[flavour])
    ok = share <= MAX_SLVT_SHARE
    print(f"{'PASS' if ok else 'FAIL'}  {name:<6} SLVT {100 * share:.1f}% of {cells} cells (at most {100 * MAX_SLVT_SHARE:.0f}%; {mix}) from {source}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of each level's netlist to its limit.")
    parser.add_argument("--slice", required=True, help="final or placed slice netlist")
    parser.add_argument("--top", required=True, help="final or placed top netlist")
    args = parser.parse_args()

    missing = [path for path in (args.slice, args.top) if not Path(path).is_file()]
    if missing:
        print(f"FAIL  inputs missing {', '.join(missing)}")
        print("vt check: 0 passed, 1 failed")
        return 1

    slice_flavours, _ = count(args.slice)
    top_flavours, blocks = count(args.top)
    copies = blocks[SLICE_MASTER]
    flat = top_flavours + Counter({flavour: copies * number for flavour, number in slice_flavours.items()})

    results = [verdict("slice", slice_flavours, args.slice),
               verdict("top", top_flavours, args.top),
               verdict("flat", flat, f"the top and {copies} slices")]
    if copies != 8:
        print(f"FAIL  flat   the top holds {copies} slices, not 8")
        results.append(False)
    print(f"vt check: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

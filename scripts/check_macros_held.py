#!/usr/bin/env python3
# ============================================================================
# check_macros_held.py : macros of an ECO layout at the base's places
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MACRO_MASTERS = ("fakeram_256x64", "fakeram7_128x64", "spc_slice")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path, masters):
    die = None
    macros = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = " ".join(line.split()[1:-1])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and match[2] in masters:
                    macros[match[1]] = (match[2], match[3], int(match[4]), int(match[5]), match[6])
    if die is None or not in_components:
        raise ValueError(f"{path}: no DIEAREA or COMPONENTS section")
    return die, macros


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--masters", nargs="+", default=list(MACRO_MASTERS))
    args = parser.parse_args()

    try:
        base_die, base = read_def(args.base_def, args.masters)
        final_die, final = read_def(args.final_def, args.masters)
    except (OSError, ValueError) as error:
        print(f"FAIL  macros_held  {error}")
        return 1

    failures = []
    if base_die != final_die:
        failures.append(f"die area {final_die}, base {base_die}")
    if not base:
        failures.append("the base has no macro of the named masters")
    for name in sorted(set(base) | set(final)):
        if name not in final:
            failures.append(f"{name}: missing from the final layout")
        elif name not in base:
            failures.append(f"{name}: not in the base")
        elif base[name] != final[name]:
            master, status, x, y, orient = final[name]
            failures.append(f"{name}: {master} {status} ({x} {y}) {orient}, base {' '.join(map(str, base[name]))}")

    for failure in failures:
        print(f"FAIL  macros_held  {failure}")
    if failures:
        return 1
    print(f"PASS  macros_held  {len(base)} macros at the base's places and orientations, die {base_die}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

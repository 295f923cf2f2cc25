#!/usr/bin/env python3
# ============================================================================
# check_ir_share.py : IR-drop shares of the slice and the top
# ============================================================================

import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path

TOTAL_PCT = 3.0
LEVELS = (("slice", "spc_slice", "signoff/spc_slice.limits.toml"),
          ("top", "spc_top", "signoff/spc_top.limits.toml"))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def newest_report(signoff_dir, top):
    """The latest sign-off report of this level that holds an IR-drop figure."""
    found = []
    for path in Path(signoff_dir).glob("*/report.json"):
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError):
            continue
        if report.get("top") == top and "ir_drop_pct" in report.get("figures", {}):
            found.append((path.stat().st_mtime, path))
    return max(found)[1] if found else None


def judge(top, path, limit):
    if path is None or not Path(path).is_file():
        return False, None, f"no sign-off report with an IR-drop figure ({path or 'none found'})"
    report = json.loads(Path(path).read_text())
    if report.get("top") != top:
        return False, None, f"{path} is a report of {report.get('top')}"
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        return False, None, f"{path} has no ir_drop_pct"
    value = figures["ir_drop_pct"]
    text = f"{value:.3f}% ({figures.get('ir_drop_mv', float('nan')):.2f} mV, at most {limit:g}%) from {path}"

    # A figure measured on another layout than the current one is not taken.
    stale = []
    for name, recorded in report.get("inputs", {}).items():
        if name.endswith(".def"):
            if not Path(name).is_file():
                stale.append(f"{name} is gone")
            elif digest(name) != recorded:
                stale.append(f"{name} has changed since")
    if stale:
        return False, value, f"{text}; stale: {', '.join(stale)}"
    return value <= limit, value, text


def main():
    parser = argparse.ArgumentParser(description="Hold each level's IR drop to its share of the total.")
    parser.add_argument("--slice-report", help="sign-off report.json of the slice (default: the newest with an IR figure)")
    parser.add_argument("--top-report", help="sign-off report.json of the top (default: the newest with an IR figure)")
    parser.add_argument("--signoff-dir", default="build/signoff")
    args = parser.parse_args()

    chosen = {"slice": args.slice_report, "top": args.top_report}
    values, passed, failed = {}, 0, 0
    limits = {}
    for level, top, limits_file in LEVELS:
        limits[level] = tomllib.loads(Path(limits_file).read_text())["limits"]["ir_drop_pct"]
        path = chosen[level] or newest_report(args.signoff_dir, top)
        ok, value, text = judge(top, path, limits[level])
        values[level] = value
        print(f"{'PASS' if ok else 'FAIL'}  {level:<6} IR drop {text}")
        passed += ok
        failed += not ok

    budget = sum(limits.values())
    if budget > TOTAL_PCT + 1e-9:
        print(f"FAIL  shares limits {limits['slice']:g}% + {limits['top']:g}% exceed the total of {TOTAL_PCT:g}%")
        failed += 1
    if None in values.values():
        print("FAIL  total  not measured (a level has no figure)")
        failed += 1
    else:
        total = values["slice"] + values["top"]
        ok = total <= TOTAL_PCT
        print(f"{'PASS' if ok else 'FAIL'}  total  {values['slice']:.3f}% + {values['top']:.3f}% = {total:.3f}% (at most {TOTAL_PCT:g}%)")
        passed += ok
        failed += not ok
    print(f"ir check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_top.py : top floorplan, pin sides and layers
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import KIT_LEF, Layout, bounding_box, pin_side, plain, read_lef, read_settings, top_layer

SLICE_MASTER = "spc_slice"
SLICE_RATIO = 1.1
TOP_RATIO = 2.0
RATIO_TOLERANCE = 0.10
MAX_CHANNEL_UM = 12.0
MIN_SPINE_UM = 25.0
EDGE_TOLERANCE_UM = 0.05
UPPER_ROW = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
LOWER_ROW = ["u_slice4", "u_slice5", "u_slice6", "u_slice7"]
PIN_SIDES = (("north", ["ge*"]),
             ("south", ["qd*"]),
             ("west", ["ring_*", "scan_*", "clk", "ring_clk", "rst_n", "ring_rst_n"]))
CHECKS = ("slice_outline", "top_outline", "slice_rows", "channels", "spine", "pin_sides", "layers")


def judge_ratio(width, height, target):
    ratio = width / height
    low, high = target * (1 - RATIO_TOLERANCE), target * (1 + RATIO_TOLERANCE)
    text = f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1 (wanted {low:.2f} to {high:.2f})"
    return low <= ratio <= high, text


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Check:
    def __init__(self, layout, masters, settings, limits, slice_def):
        self.layout, self.masters, self.settings, self.limits = layout, masters, settings, limits
        self.slice_def = slice_def
        self.slice = masters.get(SLICE_MASTER)
        self.slices = {plain(name): location for name, (master, location) in layout.components.items()
                       if master == SLICE_MASTER and location}

    def box(self, name):
        return bounding_box(self.slice, self.slices[name])

    def rows(self):
        if self.slice is None:
            raise ValueError(f"no LEF for {SLICE_MASTER}")
        missing = [name for name in UPPER_ROW + LOWER_ROW if name not in self.slices]
        if missing or len(self.slices) != 8:
            raise ValueError(f"{len(self.slices)} slices placed, missing {', '.join(missing) or 'none'}")
        return [self.box(name) for name in UPPER_ROW], [self.box(name) for name in LOWER_ROW]

    def slice_outline(self):
        if self.slice is None:
            return False, f"no LEF for {SLICE_MASTER}"
        ok, text = judge_ratio(self.slice.width, self.slice.height, SLICE_RATIO)
        if self.slice_def:
            slice_text = Path(self.slice_def).read_text(errors="replace")
            die = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", slice_text)
            units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", slice_text)[1])
            width = (float(die[3]) - float(die[1])) / units
            height = (float(die[4]) - float(die[2])) / units
            if abs(width - self.slice.width) > 1e-3 or abs(height - self.slice.height) > 1e-3:
                ok = False
                text += f"; the slice layout is {width:.3f} x {height:.3f} um, unlike its view"
        return ok, text

    def top_outline(self):
        die = self.layout.die
        return judge_ratio(die[2] - die[0], die[3] - die[1], TOP_RATIO)

    def slice_rows(self):
        upper, lower = self.rows()
        faults = []
        for row, boxes, orientation, facing in (("upper", UPPER_ROW, "N", "south"), ("lower", LOWER_ROW, "FS", "north")):
            for name in boxes:
                placed = self.slices[name][2]
                side = pin_side(self.slice, placed)
                if placed != orientation:
                    faults.append(f"{name} is {placed}, {row} row wants {orientation}")
                if side != facing:
                    faults.append(f"{name} has its pins on its {side} edge, away from the spine")
        for row, boxes in (("upper", upper), ("lower", lower)):
            if len({round(box[1], 3) for box in boxes}) != 1:
                faults.append(f"the {row} row is not level")
            if any(boxes[index + 1][0] <= boxes[index][0] for index in range(3)):
                faults.append(f"the {row} row is not ordered west to east")
        if lower[0][3] > upper[0][1]:
            faults.append("the lower row is not below the upper row")
        if any(abs(upper[index][0] - lower[index][0]) > 1e-3 for index in range(4)):
            faults.append("the rows' columns are not aligned")
        return not faults, "; ".join(faults) or "u_slice0..3 N above the spine, u_slice4..7 FS (MX) below it, columns aligned"

    def channels(self):
        upper, lower = self.rows()
        gaps = [row[index + 1][0] - row[index][2] for row in (upper, lower) for index in range(3)]
        text = f"{min(gaps):.3f} to {max(gaps):.3f} um between slices (at most {MAX_CHANNEL_UM:g})"
        return all(0 < gap <= MAX_CHANNEL_UM + 1e-6 for gap in gaps), text

    def spine(self):
        upper, lower = self.rows()
        height = min(box[1] for box in upper) - max(box[3] for box in lower)
        return height >= MIN_SPINE_UM - 1e-6, f"{height:.3f} um between the rows (at least {MIN_SPINE_UM:g})"

    def pin_sides(self):
        die = self.layout.die
        counts, faults = {}, []
        for name, pin in sorted(self.layout.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            name = plain(name)
            port = re.sub(r"\[\d+\]$", "", name)
            wanted = next((side for side, patterns in PIN_SIDES if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), None)
            if pin["box"] is None:
                faults.append(f"{name} is not placed")
                continue
            box = pin["box"]
            edges = {"north": abs(box[3] - die[3]), "south": abs(box[1] - die[1]),
                     "west": abs(box[0] - die[0]), "east": abs(box[2] - die[2])}
            side = min(edges, key=edges.get)
            if edges[side] > EDGE_TOLERANCE_UM:
                side = "inside"
            if wanted is None:
                faults.append(f"{name} has no assigned side")
            elif side != wanted:
                faults.append(f"{name} on the {side} edge, wanted {wanted}")
            counts[side] = counts.get(side, 0) + 1
        text = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
        if not counts:
            faults.append("the layout has no signal pins")
        more = f" and {len(faults) - 4} more" if len(faults) > 4 else ""
        return not faults, "; ".join(faults[:4]) + more if faults else f"signal pins {text}"

    def layers(self):
        signal_limit = top_layer(self.limits["routing"]["top_layer"])
        supply_limit = top_layer(self.limits["routing"]["top_supply_layer"])
        faults, seen = [], []
        for key in ("signal_layers", "clock_layers"):
            if key not in self.settings:
                faults.append(f"the top settings have no {key}")
            elif top_layer(self.settings[key]) > signal_limit:
                faults.append(f"top {key} reach M{top_layer(self.settings[key])}")
        pins = {pin["layer"] for pin in self.layout.pins.values() if pin["layer"] and pin["use"] not in ("POWER", "GROUND")}
        high = sorted(layer for layer in pins | self.layout.wire_layers if top_layer(layer) > signal_limit)
        if high:
            faults.append(f"signal pins or wires on {', '.join(high)}")
        if self.layout.wire_layers:
            seen.append(f"signals M{min(map(top_layer, self.layout.wire_layers))} to M{max(map(top_layer, self.layout.wire_layers))}")
        else:
            seen.append(f"signal pins up to M{max(map(top_layer, pins), default=0)} (not routed yet)")
        supply = self.layout.supply_layers
        wanted = {f"M{supply_limit - 1}", f"M{supply_limit}"}
        if not wanted <= supply:
            faults.append(f"the grid has no straps on {', '.join(sorted(wanted - supply))}")
        if any(top_layer(layer) > supply_limit for layer in supply):
            faults.append(f"the grid reaches above M{supply_limit}")
        supply_pins = {pin["layer"] for pin in self.layout.pins.values() if pin["use"] in ("POWER", "GROUND")}
        if not supply_pins or not supply_pins <= wanted:
            faults.append(f"supply pins on {', '.join(sorted(layer or 'no layer' for layer in supply_pins)) or 'no layer'}")
        seen.append(f"grid on {', '.join(sorted(supply, key=top_layer))}, supply pins on {', '.join(sorted(supply_pins))}")
        return not faults, "; ".join(faults) or ", ".join(seen)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold the top's layout to its floorplan, pin and layer targets.")
    parser.add_argument("def_file", help="placed or final top DEF")
    parser.add_argument("--slice-lef", default="build/spc_slice/views/spc_slice.lef")
    parser.add_argument("--slice-def", help="the slice's own DEF, whose die must match its view")
    parser.add_argument("--settings", default="flow/spc_top/setup.tcl")
    parser.add_argument("--limits", default="signoff/spc_top.limits.toml")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of " + ", ".join(CHECKS))
    args = parser.parse_args()

    wanted = args.checks.split(",")
    if set(wanted) - set(CHECKS):
        parser.error(f"unknown checks: {', '.join(sorted(set(wanted) - set(CHECKS)))}")

    lefs = sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_*.lef")) + [Path(args.slice_lef)]
    inputs = lefs + [Path(args.def_file), Path(args.settings), Path(args.limits)] + ([Path(args.slice_def)] if args.slice_def else [])
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"FAIL  inputs         missing {', '.join(missing)}")
        print("top check: 0 passed, 1 failed")
        return 1

    limits = tomllib.loads(Path(args.limits).read_text())
    check = Check(Layout(args.def_file), read_lef(lefs), read_settings(args.settings), limits, args.slice_def)

    passed = failed = 0
    for name in wanted:
        try:
            ok, text = getattr(check, name)()
        except (KeyError, ValueError, ZeroDivisionError) as error:
            ok, text = False, f"could not run: {error}"
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        passed += ok
        failed += not ok
    print(f"top check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

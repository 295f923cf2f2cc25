#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed slice against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
UTILIZATION_TOLERANCE = 0.03
PIN_CLEARANCE_UM = 5.0
EDGE_TOLERANCE_UM = 0.5
# Bank rows snap to 2.16 um from the die origin to put their M4 pins on
# tracks, so a bank may stand up to one pitch below the north edge.
BANK_PITCH_UM = 2.16
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}
CHECKS = ("utilization", "halos", "pin_edges", "macro_orientation", "macro_positions", "scan_chains", "layers")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match[2]
            settings[match[1]] = value[1:-1].split() if value.startswith("{") else value.strip('"')
    return settings


def top_layer(text):
    return max(int(number) for number in re.findall(r"M(\d+)", " ".join(text) if isinstance(text, list) else text))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = self.height = 0.0
        self.is_block = False
        self.outputs = set()
        self.pin_boxes = []


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        supply = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                master.is_block = True
            elif words[0] == "PIN":
                pin, supply = words[1], False
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                master.outputs.add(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                supply = True
            elif words[0] == "RECT" and pin and master.is_block and not supply:
                master.pin_boxes.append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        die = [float(value) / self.units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.core = self._rows(text)
        self.components = {}
        for body in self._statements(text, "COMPONENTS"):
            words = body.split()
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)", body)
            location = (float(place[1]) / self.units, float(place[2]) / self.units, place[3]) if place else None
            self.components[words[0]] = (words[1], location)
        self.pins = {}
        for body in self._statements(text, "PINS"):
            name = body.split()[0]
            use = re.search(r"\+\s*USE\s+(\w+)", body)
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body)
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)", body)
            self.pins[name] = {"use": use[1] if use else "SIGNAL", "layer": layer[1] if layer else None,
                               "box": self._pin_box(layer, place) if layer and place else None}
        self.nets = {}
        for body in self._statements(text, "NETS"):
            name, rest = body.split(None, 1) if " " in body.strip() else (body.strip(), "")
            head = rest.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", self._section(text, "NETS")))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", self._section(text, "SPECIALNETS")))

    def _section(self, text, name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        return match[1] if match else ""

    def _statements(self, text, name):
        return [part.strip() for part in re.split(r"^\s*-\s", self._section(text, name), flags=re.M)[1:]]

    def _rows(self, text):
        boxes = []
        site_widths = {}
        for match in re.finditer(r"^\s*SITE\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            site_widths[match[1]] = (float(match[2]), float(match[3]))
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
            x, y = float(match[2]) / self.units, float(match[3]) / self.units
            count_x, count_y = int(match[4]), int(match[5])
            step_x, step_y = float(match[6]) / self.units, float(match[7]) / self.units
            boxes.append((x, y, x + count_x * step_x, y + max(count_y * step_y, 0.27)))
        if not boxes:
            return self.die
        return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))

    def _pin_box(self, layer, place):
        x0, y0, x1, y1 = (float(value) / self.units for value in layer.groups()[1:])
        px, py = float(place[1]) / self.units, float(place[2]) / self.units
        corners = [orient_point(x, y, place[3]) for x in (x0, x1) for y in (y0, y1)]
        return (px + min(c[0] for c in corners), py + min(c[1] for c in corners),
                px + max(c[0] for c in corners), py + max(c[1] for c in corners))


def orient_point(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "E": (y, -x), "W": (-y, x), "FE": (y, x), "FW": (-y, -x)}[orientation]


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def bounding_box(master, location):
    x, y, orientation = location
    width, height = (master.height, master.width) if orientation in ("E", "W", "FE", "FW") else (master.width, master.height)
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(master, orientation):
    """The edge of the placed macro that carries its signal pins."""
    centre_x = sum((box[0] + box[2]) / 2 for box in master.pin_boxes) / len(master.pin_boxes)
    centre_y = sum((box[1] + box[3]) / 2 for box in master.pin_boxes) / len(master.pin_boxes)
    x, y = orient_point(centre_x - master.width / 2, centre_y - master.height / 2, orientation)
    if abs(x) >= abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Check:
    def __init__(self, layout, masters, settings, top_settings, start_layout=None):
        self.layout, self.masters, self.settings, self.top_settings = layout, masters, settings, top_settings
        self.start_layout = start_layout
        self.macros = {name: (master, location) for name, (master, location) in layout.components.items()
                       if master in masters and masters[master].is_block and location}
        self.cells = {name: (master, location) for name, (master, location) in layout.components.items()
                      if name not in self.macros}

    def cell_area(self, layout):
        area, unknown = 0.0, set()
        for master, _ in layout.components.values():
            if master.startswith(PHYSICAL_CELLS) or (master in self.masters and self.masters[master].is_block):
                continue
            if master not in self.masters:
                unknown.add(master)
                continue
            area += self.masters[master].width * self.masters[master].height
        return area, unknown

    def utilization(self):
        core = self.layout.core
        macro_area = sum(self.masters[master].width * self.masters[master].height for master, _ in self.macros.values())
        free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
        if free <= 0:
            return False, "the macros fill the core"
        start = self.start_layout or self.layout
        cell_area, unknown = self.cell_area(start)
        if unknown:
            return False, f"no LEF for {len(unknown)} masters, such as {sorted(unknown)[:3]}"
        target = float(self.settings["utilization"])
        value = cell_area / free
        text = f"{100 * value:.1f}% (cells {cell_area:.1f} um2 over {free:.1f} um2 of core less macros; target {100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})"
        if self.start_layout:
            now, _ = self.cell_area(self.layout)
            text = f"{text} at the floorplan, {100 * now / free:.1f}% in this layout"
        return abs(value - target) <= UTILIZATION_TOLERANCE + 1e-9, text

    def halos(self):
        if not self.macros:
            return False, "no macro is placed"
        halo = float(self.settings["macro_halo"])
        faults = []
        for name, (master, location) in self.macros.items():
            box = bounding_box(self.masters[master], location)
            keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            for cell, (cell_master, cell_location) in self.cells.items():
                if cell_location and cell_master in self.masters and overlap(keep_out, bounding_box(self.masters[cell_master], cell_location)):
                    faults.append(f"{plain(cell)} in the {halo:g} um halo of {plain(name)}")
        return not faults, "; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else "") or f"{len(self.macros)} macros clear by {halo:g} um"

    def pin_edges(self):
        south = self.layout.die[1]
        faults, missing = [], []
        signals = {name: pin for name, pin in self.layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in signals.items():
            if pin["box"] is None:
                missing.append(name)
            elif abs(pin["box"][1] - south) > 1e-3:
                faults.append(f"{plain(name)} at y = {pin['box'][1]:.3f}")
        if missing:
            faults.append(f"{len(missing)} pins are not placed, such as {plain(missing[0])}")
        if not signals:
            faults.append("the layout has no signal pins")
        return not faults, "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "") or f"{len(signals)} signal pins on the south edge"

    def macro_orientation(self):
        bin_master = self.settings["bin_master"]
        middle = (self.layout.die[0] + self.layout.die[2]) / 2
        faults, seen = [], []
        for name, (master, location) in sorted(self.macros.items()):
            box = bounding_box(self.masters[master], location)
            side = pin_side(self.masters[master], location[2])
            seen.append(f"{plain(name)} {location[2]} pins {side}")
            if master == bin_master:
                west = (box[0] + box[2]) / 2 < middle
                if west != location[2].startswith("F"):
                    faults.append(f"{plain(name)} is {location[2]} in the {'west' if west else 'east'} column")
                if side != ("east" if west else "west"):
                    faults.append(f"{plain(name)} has its pins on its {side} edge, away from the logic")
            front = {"west": (box[0] - PIN_CLEARANCE_UM, box[1], box[0], box[3]),
                     "east": (box[2], box[1], box[2] + PIN_CLEARANCE_UM, box[3]),
                     "south": (box[0], box[1] - PIN_CLEARANCE_UM, box[2], box[1]),
                     "north": (box[0], box[3], box[2], box[3] + PIN_CLEARANCE_UM)}[side]
            core = self.layout.core
            if front[0] < core[0] - 1e-3 or front[2] > core[2] + 1e-3 or front[1] < core[1] - 1e-3 or front[3] > core[3] + 1e-3:
                faults.append(f"{plain(name)} faces the core edge with its pins")
            for other, (other_master, other_location) in self.macros.items():
                if other != name and overlap(front, bounding_box(self.masters[other_master], other_location)):
                    faults.append(f"{plain(name)} faces {plain(other)} with its pins")
        return not faults and bool(seen), "; ".join(faults) or ", ".join(seen) or "no macro is placed"

    def macro_positions(self):
        core = self.layout.core
        bins = {name: bounding_box(self.masters[master], location) for name, (master, location) in self.macros.items()
                if master == self.settings["bin_master"]}
        descriptors = {name: bounding_box(self.masters[master], location) for name, (master, location) in self.macros.items()
                       if master == self.settings["desc_master"]}
        faults = []
        west = {name: box for name, box in bins.items() if abs(box[0] - core[0]) <= EDGE_TOLERANCE_UM}
        east = {name: box for name, box in bins.items() if abs(box[2] - core[2]) <= EDGE_TOLERANCE_UM}
        if len(bins) != 4 or len(west) != 2 or len(east) != 2:
            faults.append(f"{len(bins)} bin banks, {len(west)} on the west edge and {len(east)} on the east edge (2 each wanted)")
        for column, boxes in (("west", west), ("east", east)):
            ordered = sorted(boxes.values(), key=lambda box: box[1])
            if len(ordered) == 2 and (abs(ordered[0][0] - ordered[1][0]) > 1e-3 or ordered[1][1] < ordered[0][3] - 1e-3):
                faults.append(f"the {column} bin banks do not stand in one column")
            if ordered and not -EDGE_TOLERANCE_UM <= core[3] - ordered[-1][3] <= BANK_PITCH_UM + EDGE_TOLERANCE_UM:
                faults.append(f"the {column} column does not reach the north edge")
        west_edge = max((box[2] for box in west.values()), default=core[0])
        east_edge = min((box[0] for box in east.values()), default=core[2])
        if len(descriptors) != 2:
            faults.append(f"{len(descriptors)} descriptor banks (2 wanted)")
        for name, box in descriptors.items():
            if not -EDGE_TOLERANCE_UM <= core[3] - box[3] <= BANK_PITCH_UM + EDGE_TOLERANCE_UM:
                faults.append(f"{plain(name)} is not on the north edge")
            if box[0] < west_edge - 1e-3 or box[2] > east_edge + 1e-3:
                faults.append(f"{plain(name)} is not between the bin columns")
        return not faults, "; ".join(faults) or "bin banks in west and east columns, descriptor banks on the north edge"

    def scan_chains(self):
        nets = self.layout.nets
        masters, components = self.masters, self.layout.components
        on_net = defaultdict(list)
        net_of = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                on_net[net].append((instance, pin))
                net_of[instance, pin] = net

        def driver(net):
            for instance, pin in on_net.get(net, []):
                if instance == "PIN":
                    return instance, pin
                master = components.get(instance, ("", None))[0]
                if master in masters and pin in masters[master].outputs:
                    return instance, pin
            return None

        roots = {}

        def clock_root(net):
            seen = set()
            while net and net not in seen:
                seen.add(net)
                found = driver(net)
                if found is None:
                    return None
                instance, pin = found
                if instance == "PIN":
                    return plain(pin)
                entry = next((source for source, out in PASS_THROUGH.items() if out == pin), None)
                net = net_of.get((instance, entry)) if entry else None
            return None

        def successors(net):
            """Scan flops whose SI the net reaches, through buffers and inverters, and tail ports."""
            flops, ports, waiting, seen = [], [], [net], set()
            while waiting:
                current = waiting.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in on_net.get(current, []):
                    if instance == "PIN":
                        ports.append(plain(pin))
                        continue
                    master = components.get(instance, ("", None))[0]
                    if master.startswith("SDF") and pin == "SI":
                        flops.append(instance)
                    elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and (instance, "Y") in net_of:
                        waiting.append(net_of[instance, "Y"])
            return flops, ports

        flops = [name for name, (master, _) in components.items() if master.startswith("SDF")]
        heads = self.settings.get("scan_core_heads", []) + self.settings.get("scan_ring_heads", [])
        tails = self.settings.get("scan_core_tails", []) + self.settings.get("scan_ring_tails", [])
        limit = int(self.settings.get("scan_max_length", 2000))
        first_stage = " ".join(self.settings.get("sync_first_stage", ["*stage1_reg*"]))
        first_stage = re.compile(".*".join(map(re.escape, first_stage.split("*"))))
        pin_nets = {plain(pin): net for net, pins in nets.items() for instance, pin in pins if instance == "PIN"}
        faults, lengths, chained = [], [], set()
        for head, tail in zip(heads, tails):
            net, chain, ports = pin_nets.get(head), [], []
            while net:
                following, ports = successors(net)
                following = [flop for flop in following if flop not in chained]
                if len(following) > 1:
                    faults.append(f"the chain from {head} forks at {len(chain)} flops")
                    break
                if not following:
                    break
                chain.append(following[0])
                chained.add(following[0])
                net = net_of.get((following[0], "QN")) or net_of.get((following[0], "Q"))
            lengths.append(len(chain))
            if not chain:
                faults.append(f"no chain starts at {head}")
                continue
            if tail not in ports:
                faults.append(f"the chain from {head} ends at {plain(chain[-1])}, not at {tail}")
            if len(chain) > limit:
                faults.append(f"the chain from {head} holds {len(chain)} flops (at most {limit})")
            clocks = {clock_root(net_of.get((flop, "CLK"))) for flop in chain}
            if len(clocks) != 1 or None in clocks:
                faults.append(f"the chain from {head} mixes clocks {sorted(str(clock) for clock in clocks)}")
            if first_stage.fullmatch(plain(chain[-1])):
                faults.append(f"the chain from {head} ends on a synchronizer's first stage, {plain(chain[-1])}")
        plain_flops = [name for name, (master, _) in components.items() if re.match(r"(DFF|DHL|DLL)", master)]
        if plain_flops:
            faults.append(f"{len(plain_flops)} sequential cells have no scan input, such as {plain(plain_flops[0])}")
        loose = len(flops) - len(chained)
        if loose:
            faults.append(f"{loose} of {len(flops)} scan flops are on no chain")
        scan_ports = sorted(plain(name) for name in self.layout.pins if plain(name).startswith("scan_in"))
        if sorted(heads) != scan_ports:
            faults.append(f"the settings name {len(heads)} chain heads for {len(scan_ports)} scan_in ports")
        text = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(flops)} scan flops"
        return not faults, "; ".join(faults[:4]) or text

    def layers(self):
        faults, seen = [], []
        limit = 6
        for key in ("signal_layers", "clock_layers", "pin_layer"):
            if key not in self.settings:
                faults.append(f"the slice settings have no {key}")
            elif top_layer(self.settings[key]) > limit:
                faults.append(f"slice {key} reaches M{top_layer(self.settings[key])} (at most M{limit})")
        used = self.layout.wire_layers | self.layout.supply_layers | {pin["layer"] for pin in self.layout.pins.values() if pin["layer"]}
        high = sorted(layer for layer in used if top_layer(layer) > limit)
        if high:
            faults.append(f"the slice layout uses {', '.join(high)}")
        seen.append(f"slice up to M{max(map(top_layer, used), default=0)}")
        if self.top_settings is None:
            faults.append("no top settings were given")
        elif "signal_layers" not in self.top_settings:
            faults.append("the top settings have no signal_layers")
        elif top_layer(self.top_settings["signal_layers"]) > 7:
            faults.append(f"top signal_layers reach M{top_layer(self.top_settings['signal_layers'])} (at most M7)")
        else:
            seen.append(f"top signals up to M{top_layer(self.top_settings['signal_layers'])}")
        return not faults, "; ".join(faults) or ", ".join(seen)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed slice to its floorplan and scan targets.")
    parser.add_argument("def_file", help="placed slice DEF")
    parser.add_argument("--settings", default="flow/spc_slice/setup.tcl")
    parser.add_argument("--top-settings", default="flow/spc_top/setup.tcl")
    parser.add_argument("--start-def", help="floorplan DEF whose cells (synthesis with scan flops) set the utilization")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files, beside the kit's cells and memories")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of " + ", ".join(CHECKS))
    args = parser.parse_args()

    wanted = args.checks.split(",")
    if set(wanted) - set(CHECKS):
        parser.error(f"unknown checks: {', '.join(sorted(set(wanted) - set(CHECKS)))}")

    lefs = sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_*.lef")) + [KIT_LEF / "fakeram_256x64.lef", KIT_LEF / "fakeram7_128x64.lef"]
    lefs += [Path(path) for path in args.lef]
    inputs = lefs + [Path(args.def_file), Path(args.settings)] + ([Path(args.start_def)] if args.start_def else [])
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"FAIL  inputs             missing {', '.join(missing)}")
        print("floorplan check: 0 passed, 1 failed")
        return 1

    settings = read_settings(args.settings)
    top_settings = read_settings(args.top_settings) if Path(args.top_settings).is_file() else None
    start_layout = Layout(args.start_def) if args.start_def else None
    check = Check(Layout(args.def_file), read_lef(lefs), settings, top_settings, start_layout)

    passed = failed = 0
    for name in wanted:
        try:
            ok, text = getattr(check, name)()
        except (KeyError, ValueError, ZeroDivisionError) as error:
            ok, text = False, f"could not run: {error!r}"
        print(f"{'PASS' if ok else 'FAIL'}  {name:<18} {text}")
        passed += ok
        failed += not ok
    print(f"floorplan check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

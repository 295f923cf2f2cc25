#!/usr/bin/env python3
# ============================================================================
# read_views.py : read-back check of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_views.tcl")
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["files", "timing", "compare"]

# A model figure may lie on the optimistic side of the netlist's by 2 ps,
# half the thinnest hold margin handed over (+4.0 ps at FF), or by 1% of the
# figure where that is larger, a fifth of the 5% derate that the SDC puts on
# every delay. On the pessimistic side it may lie 2% of the core period
# (18.2 ps) away, because there it costs the integrator margin and not a
# miss. The models are written by the router's timer, which times some
# complex gates (OA332x1) up to 8.4 ps slower than the open timer used here.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01
PESSIMISM_PS = 0.02 * 909.0

SESSION_TIMEOUT_S = 600


# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------
def view_files():
    top = ["spc_top.gds", "spc_top.lef", "spc_top.v", "spc_top.spef",
           "spc_top.func.sdc", "spc_top.shift.sdc", "spc_top.views.sdc"]
    top += [f"spc_top_{corner}.lib" for corner in CORNERS]
    block = [f"spc_slice/spc_slice.{kind}" for kind in ("gds", "lef", "v", "spef")]
    block += [f"spc_slice/spc_slice_{corner}.lib" for corner in CORNERS]
    return top + block + ["MANIFEST"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_files(folder, report):
    missing = [name for name in view_files()
               if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    for name in missing:
        report.fail(f"files {folder}: {name} missing or empty")
    if "MANIFEST" in missing:
        return
    listed = 0
    with open(os.path.join(folder, "MANIFEST")) as manifest:
        for line in manifest:
            digest, name = line.split(maxsplit=1)
            name = name.strip().removeprefix("./")
            # MANIFEST lists itself, summed while still empty.
            if name == "MANIFEST":
                continue
            listed += 1
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                report.fail(f"files {folder}: {name} is in MANIFEST but missing")
            elif sha256(path) != digest:
                report.fail(f"files {folder}: {name} does not match its MANIFEST sum")
    if not missing and not report.failed_since_mark():
        report.ok(f"files {folder}: {len(view_files())} views present, {listed} MANIFEST sums match")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run_session(tool, threads, folder, corner, step, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    figures = os.path.join(out_dir, f"{step}.tsv")
    if os.path.exists(figures):
        os.remove(figures)
    log = os.path.join(out_dir, f"{step}.log")
    env = dict(os.environ, READ_STEP=step, VIEW_DIR=folder, CORNER=corner, OUT_DIR=out_dir)
    command = [tool, "-exit", "-no_splash", "-threads", str(threads), SCRIPT]
    try:
        with open(log, "w") as sink:
            status = subprocess.run(command, env=env, stdout=sink, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = f"not started ({error})"
    # Reader messages on a hand-off view count as failures, those on the
    # kit's own files do not.
    lines = []
    with open(log, errors="replace") as source:
        for line in source:
            line = line.rstrip()
            if line.startswith(("PASS  ", "FAIL  ", "SIZE  ", "NETLIST  ")):
                lines.append(line)
            elif line.startswith("[ERROR") or (line.startswith("[WARNING") and folder in line):
                lines.append(f"FAIL  {line}")
    return step, status, log, lines


def read_figures(path):
    figures = {}
    if not os.path.isfile(path):
        return figures
    with open(path) as source:
        for line in source:
            group, arc, clock, value, pin = line.rstrip("\n").split("\t")
            figures[(group, arc)] = (clock, None if value == "-" else float(value), pin)
    return figures


def limit(value, safe):
    if safe:
        return max(PESSIMISM_PS, TOLERANCE_SHARE * abs(value))
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value))


def compare_corner(label, corner, out_dir, report):
    netlist = read_figures(os.path.join(out_dir, "netlist.tsv"))
    model = read_figures(os.path.join(out_dir, "model.tsv"))
    if not netlist or not model:
        report.fail(f"{label} {corner}: no figures from the {'netlist' if not netlist else 'model'} session")
        return
    rows = []
    failures = []
    for key in list(netlist) + [key for key in model if key not in netlist]:
        group, arc = key
        clock, ours, our_pin = netlist.get(key, ("-", None, "-"))
        their_clock, theirs, their_pin = model.get(key, ("-", None, "-"))
        if ours is None or theirs is None:
            rows.append((group, arc, clock, ours, theirs, None, None, "FAIL  missing", our_pin, their_pin))
            failures.append(f"{label} {corner} {group} {arc}: figure missing from the "
                            f"{'netlist' if ours is None else 'model'}")
            continue
        difference = theirs - ours
        # A model that asks more of the data than the netlist, or puts the
        # output later at max and earlier at min, is on the safe side.
        safe = difference >= 0 if arc != "clock_out_min" else difference <= 0
        bound = limit(ours, safe)
        verdict = "PASS" if abs(difference) <= bound and clock == their_clock else "FAIL"
        side = "" if difference == 0 else ("pessimistic" if safe else "optimistic")
        rows.append((group, arc, clock, ours, theirs, difference, bound, f"{verdict}  {side}".rstrip(),
                     our_pin, their_pin))
        if clock != their_clock:
            failures.append(f"{label} {corner} {group} {arc}: timed to {their_clock} in the model, "
                            f"{clock} in the netlist")
        elif verdict == "FAIL":
            failures.append(f"{label} {corner} {group} {arc}: model {theirs:.2f} ps, netlist {ours:.2f} ps, "
                            f"difference {difference:+.2f} ps over {bound:.2f} ps ({side})")

    print(f"\n{label} {corner}: model against netlist, ps")
    print(f"{'group':<15} {'arc':<14} {'clock':<9} {'netlist':>9} {'model':>9} {'diff':>7} {'limit':>6}  result")
    with open(os.path.join(out_dir, "compare.tsv"), "w") as sink:
        for row in rows:
            text = list(row[:3]) + ["-" if value is None else f"{value:.2f}" for value in row[3:7]]
            sink.write("\t".join(text + list(row[7:])) + "\n")
            print(f"{text[0]:<15} {text[1]:<14} {text[2]:<9} {text[3]:>9} {text[4]:>9} "
                  f"{text[5]:>7} {text[6]:>6}  {row[7]}")
    compared = [row for row in rows if row[5] is not None]
    if compared:
        worst = max(compared, key=lambda row: abs(row[5]))
        print(f"{label} {corner}: {len(compared)} arcs compared, {sum(row[7].startswith('PASS') for row in compared)} "
              f"within the limit, worst difference {worst[5]:+.2f} ps ({worst[0]} {worst[1]})")
    for text in failures:
        report.fail(text)


# ----------------------------------------------------------------------------
# LEF comparison between revisions
# ----------------------------------------------------------------------------
def parse_lef(path):
    """Macros of a LEF file: size, pins with direction, use and shapes, and
    the set of obstruction layers. Coordinates are kept in nanometres."""
    macros = {}
    with open(path) as source:
        text = re.sub(r"#.*", "", source.read())
    tokens = text.replace(";", " ; ").split()
    index = 0
    macro = pin = None
    layer = None
    section = None

    def statement():
        nonlocal index
        start = index
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        index += 1
        return tokens[start:index - 1]

    def nanometres(values):
        return tuple(round(float(value) * 1000) for value in values)

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO" and macro is None:
            macro = {"size": None, "pins": {}, "obs": set()}
            macros[tokens[index + 1]] = macro
            index += 2
        elif macro is None:
            index += 1
        elif word == "END" and pin is None and section is None:
            if index + 1 < len(tokens) and tokens[index + 1] in macros:
                macro = None
                index += 2
            else:
                index += 1
        elif word == "SIZE" and pin is None:
            fields = statement()
            macro["size"] = nanometres([fields[1], fields[3]])
        elif word == "PIN" and pin is None:
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][tokens[index + 1]] = pin
            index += 2
        elif word == "OBS" and pin is None:
            section = "obs"
            index += 1
        elif word == "PORT":
            section = "port"
            index += 1
        elif word == "END" and section is not None:
            section = None
            layer = None
            index += 1
        elif word == "END" and pin is not None:
            pin = None
            index += 2
        elif word == "DIRECTION" and pin is not None and section is None:
            pin["direction"] = statement()[1]
        elif word == "USE" and pin is not None and section is None:
            pin["use"] = statement()[1]
        elif word == "LAYER" and section is not None:
            layer = statement()[1]
            if section == "obs":
                macro["obs"].add(layer)
        elif word in ("RECT", "POLYGON", "VIA") and section == "port":
            fields = statement()
            if "MASK" in fields:
                position = fields.index("MASK")
                del fields[position:position + 2]
            coordinates = [field for field in fields[1:] if re.fullmatch(r"-?[0-9.]+", field)]
            pin["shapes"].add((layer if word != "VIA" else fields[-1], word, nanometres(coordinates)))
        else:
            statement()
    return macros


def shape_text(shapes):
    return ", ".join(f"{layer} {kind} " + " ".join(f"{value / 1000:.3f}" for value in points)
                     for layer, kind, points in sorted(shapes)[:2]) or "none"


def compare_lef(reference, other, report):
    try:
        first, second = parse_lef(reference), parse_lef(other)
    except (OSError, ValueError, IndexError) as error:
        report.fail(f"compare {other}: not readable ({error})")
        return
    differences = []
    for path, macros in ((reference, first), (other, second)):
        if not macros:
            differences.append(f"no MACRO in {path}")
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            differences.append(f"macro {name} in one revision only")
            continue
        old, new = first[name], second[name]
        if old["size"] != new["size"]:
            differences.append(f"{name} SIZE {old['size']} nm against {new['size']} nm")
        if old["obs"] != new["obs"]:
            differences.append(f"{name} OBS layers {sorted(old['obs'])} against {sorted(new['obs'])}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"]:
                differences.append(f"{name} pin {pin} missing from {other}")
                continue
            if pin not in old["pins"]:
                differences.append(f"{name} pin {pin} not in {reference}")
                continue
            before, after = old["pins"][pin], new["pins"][pin]
            for field in ("direction", "use"):
                if before[field] != after[field]:
                    differences.append(f"{name} pin {pin} {field} {before[field]} against {after[field]}")
            layers = [sorted({shape[0] for shape in pin_shapes["shapes"]}) for pin_shapes in (before, after)]
            if layers[0] != layers[1]:
                differences.append(f"{name} pin {pin} layers {layers[0]} against {layers[1]}")
            elif before["shapes"] != after["shapes"]:
                differences.append(f"{name} pin {pin} shapes differ: {shape_text(before['shapes'] - after['shapes'])} "
                                   f"against {shape_text(after['shapes'] - before['shapes'])}")
    for line in differences:
        report.fail(f"compare {other}: {line}")
    if not differences:
        pins = sum(len(macro["pins"]) for macro in second.values())
        report.ok(f"compare {other}: equal to {reference} ({pins} pins, size, layers, shapes, OBS layers)")


# ----------------------------------------------------------------------------
# Bad views for the negative test
# ----------------------------------------------------------------------------
def link_views(base, case):
    if os.path.isdir(case):
        shutil.rmtree(case)
    os.makedirs(os.path.join(case, "spc_slice"))
    for name in view_files():
        if name != "MANIFEST":
            os.symlink(os.path.abspath(os.path.join(base, name)), os.path.join(case, name))


def replace_view(case, name, text):
    path = os.path.join(case, name)
    os.remove(path)
    with open(path, "w") as sink:
        sink.write(text)


def write_manifest(case):
    names = sorted(name for name in view_files() if name not in ("MANIFEST", "spc_top.views.sdc"))
    with open(os.path.join(case, "MANIFEST"), "w") as sink:
        for name in names:
            sink.write(f"{sha256(os.path.join(case, name))}  ./{name}\n")


def pin_block(text, pin):
    match = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"bad views: pin {pin} not found")
    return match


def layer_pitch(tech_lef, layer):
    with open(tech_lef) as source:
        text = source.read()
    match = re.search(rf"^\s*LAYER {layer}\n.*?^\s*PITCH\s+([0-9.]+)", text, re.M | re.S)
    return float(match.group(1))


def make_bad_views(base, scratch, tech_lef):
    with open(os.path.join(base, "spc_top_SS.lib")) as source:
        liberty = source.read()
    with open(os.path.join(base, "spc_top.lef")) as source:
        top_lef = source.read()
    with open(os.path.join(base, "spc_slice/spc_slice.lef")) as source:
        slice_lef = source.read()

    # The late clock-to-output arc of ge0_credit, 1.2 times slower
    case = os.path.join(scratch, "lib_arc_scaled")
    link_views(base, case)
    start = liberty.index('pin("ge0_credit")')
    late = re.compile(r"timing\(\) \{\n\s*related_pin : \"clk\";\n\s*timing_type : rising_edge;\n\s*cell_rise")
    arc = late.search(liberty, start)
    end = liberty.index("\n      }\n", arc.start()) + 8

    def scaled(match):
        return ",".join(f"{float(value) * 1.2:.2f}" for value in match.group(1).split(","))

    body = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                  lambda match: match.group(1) + re.sub(r'"([^"]*)"', lambda row: '"' + scaled(row) + '"',
                                                        match.group(2)) + match.group(3),
                  liberty[arc.start():end], flags=re.S)
    replace_view(case, "spc_top_SS.lib", liberty[:arc.start()] + body + liberty[end:])
    write_manifest(case)

    # qd2_ready dropped from the top's LEF
    case = os.path.join(scratch, "top_lef_pin_removed")
    link_views(base, case)
    match = pin_block(top_lef, "qd2_ready")
    replace_view(case, "spc_top.lef", top_lef[:match.start()] + top_lef[match.end():])
    write_manifest(case)

    # A slice data pin one routing track along its edge, on its layer's pitch
    case = os.path.join(scratch, "slice_lef_pin_moved")
    link_views(base, case)
    pin = re.search(r"^\s*PIN (\S+\[\d+\])\n\s*DIRECTION INPUT", slice_lef, re.M).group(1)
    match = pin_block(slice_lef, pin)
    layer = re.search(r"LAYER (\S+)", match.group(0)).group(1)
    pitch = layer_pitch(tech_lef, layer)
    height = float(re.search(r"SIZE\s+\S+\s+BY\s+([0-9.]+)", slice_lef).group(1))

    def moved(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
        if y1 == 0 or y2 == height:
            x1, x2 = x1 + pitch, x2 + pitch
        else:
            y1, y2 = y1 + pitch, y2 + pitch
        return f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"

    block = re.sub(r"RECT\s+([-0-9. ]+?)\s*;", moved, match.group(0))
    replace_view(case, "spc_slice/spc_slice.lef", slice_lef[:match.start()] + block + slice_lef[match.end():])
    write_manifest(case)
    print(f"slice_lef_pin_moved: {pin} moved {pitch} um along its edge on {layer}")

    # A slice pin dropped
    case = os.path.join(scratch, "slice_lef_pin_removed")
    link_views(base, case)
    replace_view(case, "spc_slice/spc_slice.lef", slice_lef[:match.start()] + slice_lef[match.end():])
    write_manifest(case)
    print(f"slice_lef_pin_removed: {pin} removed")

    # Stand-in second revision, the same abstract written differently: pins
    # in reverse order, comments and numbers reformatted
    case = os.path.join(scratch, "slice_lef_rewritten")
    link_views(base, case)
    head, _, rest = slice_lef.partition("  PIN ")
    blocks = re.findall(r"  PIN .*?\n  END \S+\n", "  PIN " + rest, re.S)
    tail = ("  PIN " + rest)[sum(len(block) for block in blocks):]
    body = re.sub(r"(\d+\.\d+)", lambda number: number.group(1) + "0", "".join(reversed(blocks)) + tail)
    rewritten = "# stand-in revision\n" + head + body
    replace_view(case, "spc_slice/spc_slice.lef", rewritten)
    write_manifest(case)


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = []
        self.mark = 0

    def fail(self, text):
        print(f"FAIL  {text}")
        self.failures.append(text)

    def ok(self, text):
        print(f"PASS  {text}")

    def failed_since_mark(self):
        return len(self.failures) > self.mark

    def set_mark(self):
        self.mark = len(self.failures)


def label_of(folder):
    return os.path.normpath(folder)


def folder_name(folder):
    name = re.sub(r"[^A-Za-z0-9]+", "_", label_of(folder)).strip("_")
    return name.removeprefix("build_") or name


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description="Read the hand-off views back.")
    parser.add_argument("folders", nargs="*", help="revision folders, the reference first")
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", default="build/readback")
    parser.add_argument("--corners", type=lambda text: text.split(","), default=CORNERS,
                        help="comma-separated, from SS,TT,FF")
    parser.add_argument("--checks", type=lambda text: text.split(","),
                        help="comma-separated, from files,timing,compare; by default files and timing, "
                             "and compare where two or more folders are given")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="expected outline of the top's LEF in um")
    parser.add_argument("--make-bad-views", metavar="SCRATCH")
    parser.add_argument("--tech-lef")
    options = parser.parse_args()

    if options.make_bad_views:
        make_bad_views(options.folders[0], options.make_bad_views, options.tech_lef)
        return 0
    if not options.folders:
        parser.error("no revision folder given")

    for name, chosen, known in (("corner", options.corners, CORNERS), ("check", options.checks or [], CHECKS)):
        for item in chosen:
            if item not in known:
                parser.error(f"unknown {name} {item}")
    if options.checks is None:
        options.checks = CHECKS if len(options.folders) > 1 else ["files", "timing"]
    report = Report()
    if "files" in options.checks:
        for folder in options.folders:
            report.set_mark()
            check_files(folder, report)

    if "timing" in options.checks:
        jobs = max(1, options.jobs)
        threads = max(1, options.threads // jobs)
        sessions = []
        for folder in options.folders:
            name = folder_name(folder)
            for corner in options.corners:
                out_dir = os.path.abspath(os.path.join(options.out, name, corner))
                for step in ("model", "netlist"):
                    sessions.append((folder, corner, step, out_dir))
        with ThreadPoolExecutor(jobs) as pool:
            results = list(pool.map(lambda session: run_session(options.tool, threads, session[0], session[1],
                                                                session[2], session[3]), sessions))
        for (folder, corner, step, out_dir), (_, status, log, lines) in zip(sessions, results):
            print(f"\n{label_of(folder)} {corner} {step} session ({log})")
            for line in lines:
                print(line)
                if line.startswith("FAIL  "):
                    report.failures.append(line[6:])
                size = re.match(r"SIZE  ([0-9.]+) x ([0-9.]+) um", line)
                if size and options.outline:
                    found = tuple(float(value) for value in size.groups())
                    if any(abs(a - b) > 0.0005 for a, b in zip(found, options.outline)):
                        report.fail(f"{label_of(folder)} {corner}: LEF outline {found[0]:.3f} x {found[1]:.3f} um, "
                                    f"expected {options.outline[0]:.3f} x {options.outline[1]:.3f} um")
            if status != 0:
                report.fail(f"{label_of(folder)} {corner} {step}: session ended with {status}, see {log}")
        for folder in options.folders:
            name = folder_name(folder)
            for corner in options.corners:
                compare_corner(label_of(folder), corner,
                               os.path.abspath(os.path.join(options.out, name, corner)), report)

    if "compare" in options.checks:
        print()
        if len(options.folders) < 2:
            report.fail("compare: one revision given, nothing to compare the slice LEF with")
        for folder in options.folders[1:]:
            for view in ("spc_slice/spc_slice.lef", "spc_top.lef"):
                compare_lef(os.path.join(options.folders[0], view), os.path.join(folder, view), report)

    print(f"\nchecks run: {', '.join(options.checks)} on {', '.join(map(label_of, options.folders))}; "
          f"corners {' '.join(options.corners) if 'timing' in options.checks else 'none'}; "
          f"{len(report.failures)} failures")
    print("READ-BACK FAIL" if report.failures else "READ-BACK PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

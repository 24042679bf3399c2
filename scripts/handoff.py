#!/usr/bin/env python3
"""Hand-off view set of the engine."""

import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import shutil
import sys
import time

TOP = "impairment_engine"
PARTITIONS = ("impairment_slice", "release_scheduler")
LEVELS = PARTITIONS + (TOP,)
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")

# Where each set takes a level from
# The late change touches the slice alone, so the eco set keeps the
# scheduler's signed-off views and run, and takes the top from the late
# change's own rebuild on the changed slice.
SETS = {
    "signoff": {
        "impairment_slice": ("impairment_slice", "impairment_slice"),
        "release_scheduler": ("release_scheduler", "release_scheduler"),
        "impairment_engine": ("impairment_engine", "impairment_engine"),
    },
    "eco": {
        "impairment_slice": ("eco/impairment_slice", "impairment_slice_eco"),
        "release_scheduler": ("release_scheduler", "release_scheduler"),
        "impairment_engine": ("eco/impairment_engine", "impairment_engine_eco"),
    },
}


class Source:
    def __init__(self, path, target, note=""):
        self.path = path
        self.target = target
        self.note = note


def say(text):
    print("handoff: " + text, flush=True)


def layout_target(level, folder, stage):
    """Make target that writes a level's layout file."""
    if folder.startswith("eco/"):
        return "built by make late-change"
    return f"built by make {stage}-{level}"


def run_target(run):
    if run.endswith("_eco"):
        return f"built by signoff run signoff/{run}.toml --out build/signoff/{run}"
    return "built by make signoff"


def plan(args):
    """Files of the set, as {name in the set: Source}."""
    files = {}
    runs = {}
    for level in LEVELS:
        folder, run = SETS[args.set][level]
        level_dir = os.path.join(args.build, folder)
        run_dir = os.path.join(args.signoff_root, run)
        runs[level] = run_dir

        # Layout and netlist
        files[f"gds/{level}.gds"] = Source(os.path.join(level_dir, "final.gds"), layout_target(level, folder, "gds"))
        files[f"netlist/{level}.v"] = Source(os.path.join(level_dir, "final.v"), layout_target(level, folder, "final"))

        # Abstract
        files[f"lef/{level}.lef"] = Source(os.path.join(level_dir, f"{level}.lef"), layout_target(level, folder, "final"))

        # Timing views
        for corner, role in CORNERS:
            files[f"lib/{level}_{role}.lib"] = Source(os.path.join(level_dir, f"{level}_{role}.lib"),
                                                      layout_target(level, folder, "final"))

        # Parasitics, the sign-off command's own where it kept them
        flow_spef = os.path.join(level_dir, "final.spef")
        for corner, role in CORNERS:
            spef = os.path.join(run_dir, "parasitics", f"{corner}.spef")
            if os.path.exists(spef):
                files[f"spef/{level}_{corner}.spef"] = Source(spef, run_target(run), f"sign-off extraction at {corner}")
            else:
                files[f"spef/{level}_{corner}.spef"] = Source(flow_spef, layout_target(level, folder, "final"),
                                                              f"flow's final.spef, no sign-off SPEF at {corner}")

        # Constraints of each mode
        for mode in MODES:
            files[f"sdc/{level}_{mode}.sdc"] = Source(os.path.join(args.constraints, level, f"{mode}.sdc"),
                                                      "a source file, not built")

        # Sign-off report
        files[f"signoff/{level}.json"] = Source(os.path.join(run_dir, "report.json"), run_target(run))
    return files, runs


def check_present(files):
    missing = []
    for source in files.values():
        if not os.path.isfile(source.path):
            missing.append(f"{source.path} is missing, {source.target}")
        elif os.path.getsize(source.path) == 0:
            missing.append(f"{source.path} is empty, {source.target}")
    return sorted(set(missing))


def copy_with_digest(source, destination):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(destination, "wb") as writer:
        while True:
            block = reader.read(1 << 23)
            if not block:
                break
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


def digest_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 23), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lef_pins(path, module):
    """Pin shapes of the macro, with the die size."""
    width = height = None
    pins = []
    name = direction = use = layer = None
    in_macro = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == module
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                name, direction, use, layer = words[1], "", "SIGNAL", None
            elif name and words[0] == "DIRECTION":
                direction = words[1]
            elif name and words[0] == "USE":
                use = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins.append({"pin": name, "direction": direction.lower(), "use": use.lower(), "layer": layer,
                             "box": (x1, y1, x2, y2)})
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if width is None:
        raise ValueError(f"{path}: no SIZE for macro {module}")
    if not pins:
        raise ValueError(f"{path}: no pins for macro {module}")
    return width, height, pins


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    edge = 0.001
    sides = []
    if x1 <= edge:
        sides.append("west")
    if x2 >= width - edge:
        sides.append("east")
    if y1 <= edge:
        sides.append("south")
    if y2 >= height - edge:
        sides.append("north")
    return "+".join(sides) or "inside"


def write_pin_file(lef, module, path):
    width, height, pins = read_lef_pins(lef, module)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "use", "layer", "side", "x_um", "y_um", "width_um", "height_um"])
        for pin in sorted(pins, key=lambda item: (item["use"] != "signal", item["pin"], item["box"])):
            x1, y1, x2, y2 = pin["box"]
            pin["side"] = side_of(pin["box"], width, height)
            writer.writerow([pin["pin"], pin["direction"], pin["use"], pin["layer"], pin["side"],
                             f"{(x1 + x2) / 2:.3f}", f"{(y1 + y2) / 2:.3f}", f"{x2 - x1:.3f}", f"{y2 - y1:.3f}"])
    return pins


def tcl_words(text):
    """Split a Tcl command into words, keeping braces and brackets whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(text) and (depth or not text[index].isspace()):
            if text[index] in "{[":
                depth += 1
            elif text[index] in "}]":
                depth -= 1
            index += 1
        words.append(text[start:index])
    return words


def port_patterns(word, variables):
    """Port names of a get_ports word or a variable set from one."""
    if word.startswith("$"):
        return variables.get(word[1:])
    match = re.fullmatch(r"\[get_ports\s+(.*)\]", word)
    if not match:
        return None
    return match.group(1).strip("{} ").split()


def read_budgets(sdc):
    """Port delays, clock ports and held ports of an SDC, and the lines skipped."""
    budgets = {}
    clocks = set()
    held = {}
    skipped = []
    variables = {}
    depth = 0
    with open(sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        conditional = depth > 0
        depth += stripped.count("{") - stripped.count("}")
        words = tcl_words(stripped)
        command = words[0]
        if command not in ("set", "set_input_delay", "set_output_delay", "create_clock", "set_case_analysis"):
            continue

        # Delays inside an if take effect only with a flow variable
        if conditional:
            if command.startswith("set_") and command.endswith("_delay"):
                skipped.append(f"{os.path.basename(sdc)}:{number}: {stripped}")
            continue

        if command == "set" and len(words) == 3:
            patterns = port_patterns(words[2], variables)
            if patterns is not None:
                variables[words[1]] = patterns
        elif command == "create_clock":
            clocks.update(port_patterns(words[-1], variables) or [])
        elif command == "set_case_analysis":
            for pattern in port_patterns(words[-1], variables) or []:
                held[pattern] = words[1]
        else:
            patterns = port_patterns(words[-1], variables)
            kind = "input" if command == "set_input_delay" else "output"
            bounds = [flag[1:] for flag in words if flag in ("-max", "-min")] or ["max", "min"]
            values = [words[index + 1] for index, word in enumerate(words) if word in ("-max", "-min")]
            if not values:
                values = [words[-2]]
            try:
                value = float(values[0])
            except ValueError:
                skipped.append(f"{os.path.basename(sdc)}:{number}: {stripped}")
                continue
            if patterns is None:
                raise ValueError(f"{sdc}:{number}: ports not understood: {words[-1]}")
            for pattern in patterns:
                for bound in bounds:
                    budgets.setdefault(pattern, {})[f"{kind}_{bound}"] = value
    return budgets, clocks, held, skipped


def matches(pattern, port):
    return fnmatch.fnmatchcase(port, pattern)


def write_budgets(lef_pins, constraints, module, path):
    """Delay budget of every signal port in each mode."""
    ports = {}
    for pin in lef_pins:
        if pin["use"] != "signal":
            continue
        base = re.sub(r"\[\d+\]$", "", pin["pin"])
        entry = ports.setdefault(base, {"direction": pin["direction"], "bits": set(), "sides": set()})
        entry["bits"].add(pin["pin"])
        entry["sides"].add(pin["side"])

    notes = []
    rows = []
    for mode in MODES:
        sdc = os.path.join(constraints, module, f"{mode}.sdc")
        budgets, clocks, held, skipped = read_budgets(sdc)
        notes.extend(skipped)
        used = set()
        for port in sorted(ports):
            found = {}
            for pattern, delays in budgets.items():
                if matches(pattern, port):
                    found.update(delays)
                    used.add(pattern)
            note = ""
            if any(matches(pattern, port) for pattern in clocks):
                note = "clock"
            elif any(matches(pattern, port) for pattern in held):
                value = next(held[pattern] for pattern in held if matches(pattern, port))
                note = f"held at {value} by case analysis"
            elif not found:
                note = "no delay in the constraints"
            rows.append([port, ports[port]["direction"], len(ports[port]["bits"]), "+".join(sorted(ports[port]["sides"])),
                         mode] + [fmt(found.get(key)) for key in ("input_max", "input_min", "output_max", "output_min")] + [note])
        for pattern in sorted(set(budgets) - used):
            notes.append(f"{os.path.basename(sdc)} ({mode}): {pattern} matches no port of the abstract")

    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "bits", "side", "mode", "input_max_ps", "input_min_ps",
                         "output_max_ps", "output_min_ps", "note"])
        writer.writerows(rows)
    return notes


def fmt(value):
    if value is None:
        return ""
    return f"{value:g}"


def write_excerpt(report_path, path, run_dir):
    """Verdict, figures and open checks of a sign-off report."""
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    if not verdict:
        raise ValueError(f"{report_path}: no verdict")
    lines = [f"Sign-off of {report.get('top', '?')}: {verdict}",
             f"Run folder: {run_dir}",
             f"Report written: {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(os.path.getmtime(report_path)))} UTC",
             f"Release: {report.get('release')}",
             ""]

    # Checks that did not pass
    lines.append("Checks failed or open:")
    open_checks = []
    for name, check in report.get("checks", {}).items():
        if check.get("status") in ("pass", "n/a"):
            continue
        open_checks.append(name)
        lines.append(f"  {name}: {check.get('status')}")
        for item in check.get("items", []):
            if item.get("status") != "pass":
                lines.append(f"    {item.get('name')}: {item.get('status')}: {item.get('text', '')}")
    if not open_checks:
        lines.append("  none")
    if report.get("not_run"):
        lines.append("Checks not run: " + ", ".join(report["not_run"]))
    lines.append("")

    # Figures
    lines.append("Figures:")
    for name, value in report.get("figures", {}).items():
        lines.append(f"  {name} = {value}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return verdict, open_checks, report.get("not_run", [])


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off view set of the engine.")
    parser.add_argument("set", choices=sorted(SETS))
    parser.add_argument("--build", default="build", help="build root (default build)")
    parser.add_argument("--signoff-root", help="folder of the sign-off runs (default BUILD/signoff)")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", help="output folder (default build/handoff/SET)")
    args = parser.parse_args()
    args.signoff_root = args.signoff_root or os.path.join(args.build, "signoff")
    args.out = args.out or os.path.join("build", "handoff", args.set)

    # Check every source before anything is copied
    files, runs = plan(args)
    say(f"set {args.set} from {args.build}, sign-off runs from {args.signoff_root}")
    missing = check_present(files)
    if missing:
        for line in missing:
            print("handoff: FAIL: " + line)
        print(f"handoff: FAIL: {len(missing)} missing from the {args.set} set, nothing written to {args.out}")
        return 1

    # Copy into a scratch folder beside the output, moved into place when whole
    work = args.out.rstrip("/") + ".partial"
    shutil.rmtree(work, ignore_errors=True)
    try:
        rows, levels, notes = collect(args, files, runs, work)
    except (OSError, ValueError) as error:
        shutil.rmtree(work, ignore_errors=True)
        print(f"handoff: FAIL: {error}, nothing written to {args.out}")
        return 1
    write_manifest(args, work, rows, levels, notes)
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(work, args.out)

    # Standing of the set
    standing = [f"{level} {levels[level]['verdict']}" for level in LEVELS if levels[level]["verdict"] != "PASS"]
    say(f"{len(rows)} files in {args.out}, MANIFEST written")
    if standing:
        say(f"set {args.set} is not signed off: " + ", ".join(standing))
    else:
        say(f"set {args.set} is signed off at every level")
    return 0


def collect(args, files, runs, work):
    rows = []
    notes = []
    levels = {}

    # Views
    for name in sorted(files):
        source = files[name]
        if name.startswith("signoff/"):
            continue
        destination = os.path.join(work, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        say(f"copying {source.path}")
        before = os.stat(source.path)
        digest = copy_with_digest(source.path, destination)
        after = os.stat(source.path)
        if (before.st_size, before.st_mtime) != (after.st_size, after.st_mtime):
            raise ValueError(f"{source.path} changed while it was copied")
        rows.append((name, os.path.getsize(destination), digest, source.path, source.note))

    # Sign-off excerpts, and views newer than their sign-off
    for level in LEVELS:
        report = files[f"signoff/{level}.json"].path
        destination = os.path.join(work, "signoff", f"{level}.txt")
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        verdict, open_checks, not_run = write_excerpt(report, destination, runs[level])
        rows.append((f"signoff/{level}.txt", os.path.getsize(destination), digest_of(destination), report,
                     "excerpt of the report"))
        gds = files[f"gds/{level}.gds"].path
        stale = os.path.getmtime(gds) > os.path.getmtime(report)
        levels[level] = {"verdict": verdict, "run": runs[level], "open": open_checks, "not_run": not_run, "stale": stale}
        say(f"{level}: sign-off {verdict} in {runs[level]}" + (", open: " + ", ".join(open_checks) if open_checks else ""))
        if stale:
            say(f"WARNING: {gds} is newer than {report}, so the run may not cover this layout")

    # Partition layouts newer than the top that merges them
    top_gds = files[f"gds/{TOP}.gds"].path
    for module in PARTITIONS:
        gds = files[f"gds/{module}.gds"].path
        if os.path.getmtime(gds) > os.path.getmtime(top_gds):
            levels[TOP]["stale_blocks"] = levels[TOP].get("stale_blocks", []) + [module]
            say(f"WARNING: {gds} is newer than {top_gds}, so the top may hold an older {module}")

    # Pins and budgets of each partition
    # No pin file is kept in the sources, so the pins come from the abstract
    # as built and the budgets from the partition's own constraints.
    for module in PARTITIONS:
        lef = files[f"lef/{module}.lef"].path
        pin_file = os.path.join(work, "pins", f"{module}_pins.csv")
        budget_file = os.path.join(work, "pins", f"{module}_budgets.csv")
        os.makedirs(os.path.dirname(pin_file), exist_ok=True)
        pins = write_pin_file(lef, module, pin_file)
        for note in write_budgets(pins, args.constraints, module, budget_file):
            notes.append(f"{module}: {note}")
        say(f"{module}: {sum(1 for pin in pins if pin['use'] == 'signal')} signal pins, budgets of {', '.join(MODES)}")
        rows.append((f"pins/{module}_pins.csv", os.path.getsize(pin_file), digest_of(pin_file),
                     files[f"lef/{module}.lef"].path, "written from the abstract"))
        rows.append((f"pins/{module}_budgets.csv", os.path.getsize(budget_file), digest_of(budget_file),
                     " ".join(os.path.join(args.constraints, module, f"{mode}.sdc") for mode in MODES),
                     "written from the constraints"))
    return rows, levels, notes


def write_manifest(args, work, rows, levels, notes):
    lines = [f"Queenstown-NIE hand-off set {args.set}",
             f"Written {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime())} UTC by scripts/handoff.py",
             f"Build root {args.build}, sign-off runs {args.signoff_root}",
             "",
             "level\tverdict\trun folder\tfailed or open checks"]
    for level in LEVELS:
        entry = levels[level]
        checks = ", ".join(entry["open"]) or "none"
        if entry["not_run"]:
            checks += f"; {len(entry['not_run'])} not run"
        if entry["stale"]:
            checks += "; GDS newer than the report"
        for module in entry.get("stale_blocks", []):
            checks += f"; {module} GDS newer than this GDS"
        lines.append(f"{level}\t{entry['verdict']}\t{entry['run']}\t{checks}")
    lines += ["", "file\tsize\tsha256\tsource\tnote"]
    for name, size, digest, source, note in sorted(rows):
        lines.append(f"{name}\t{size}\t{digest}\t{source}\t{note}")
    if notes:
        lines += ["", "Constraint lines not read into the budgets:"] + [f"  {note}" for note in notes]
    with open(os.path.join(work, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())

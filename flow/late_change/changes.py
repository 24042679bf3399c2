#!/usr/bin/env python3
"""Late change, cells and wires changed against the signed-off layout."""

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit("changes: no %s section in %s" % (name, path))
        found[name] = [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]
    die = re.search(r"^DIEAREA .*;", text, re.M)
    found["DIEAREA"] = die.group(0) if die else None
    return found


def components(items):
    cells = {}
    for item in items:
        words = item.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(items):
    wiring = {}
    for item in items:
        name = item.split()[1]
        routed = item.find("+ ROUTED")
        wires = item[routed:] if routed >= 0 else ""
        wiring[name] = sorted(line.strip() for line in wires.splitlines())
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="signed-off DEF")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--macros", default="fakeram", help="start of the macros' master names")
    parser.add_argument("--share", type=float, required=True, help="percent of the standard cells that may move or change size")
    arguments = parser.parse_args()

    print("changes: reading %s and %s" % (arguments.before, arguments.after))
    before = sections(arguments.before)
    after = sections(arguments.after)
    failures = []

    # Compare the cells, fillers aside
    old = {name: cell for name, cell in components(before["COMPONENTS"]).items() if not cell[0].startswith("FILLER")}
    new = {name: cell for name, cell in components(after["COMPONENTS"]).items() if not cell[0].startswith("FILLER")}
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    common = set(old) & set(new)
    resized = sorted(name for name in common if old[name][0] != new[name][0])
    moved = sorted(name for name in common if old[name][1] != new[name][1])
    macros = [name for name in common if old[name][0].startswith(arguments.macros)]
    standard = [name for name in old if not old[name][0].startswith((arguments.macros, "TAPCELL"))]
    limit = int(len(standard) * arguments.share / 100)
    changed = set(resized) | set(moved)
    print("changes: %d standard cells before, taps aside" % len(standard))
    print("changes: %d cells added, %d removed, %d resized, %d moved, %d moved or resized (limit %d)"
          % (len(added), len(removed), len(resized), len(moved), len(changed), limit))
    for name in resized:
        print("changes: resized %s %s -> %s" % (name, old[name][0], new[name][0]))
    for name in moved:
        print("changes: moved %s %s -> %s" % (name, old[name][1], new[name][1]))
    if len(changed) > limit:
        failures.append("%d cells moved or resized, over %d" % (len(changed), limit))
    if removed:
        failures.append("%d cells removed, such as %s" % (len(removed), removed[0]))

    # Keep the macros, pins and outline
    for name in sorted(macros):
        if old[name] != new[name]:
            failures.append("macro %s changed from %s to %s" % (name, old[name], new[name]))
    if before["DIEAREA"] != after["DIEAREA"]:
        failures.append("outline changed from %s to %s" % (before["DIEAREA"], after["DIEAREA"]))
    if sorted(before["PINS"]) != sorted(after["PINS"]):
        failures.append("pins changed")
    print("changes: %d macros, %d pins and the outline compared" % (len(macros), len(before["PINS"])))

    # Compare the wires of every net
    old_nets = nets(before["NETS"])
    new_nets = nets(after["NETS"])
    rerouted = sorted(name for name in new_nets if name in old_nets and new_nets[name] != old_nets[name])
    created = sorted(set(new_nets) - set(old_nets))
    deleted = sorted(set(old_nets) - set(new_nets))
    print("changes: %d nets rerouted, %d new nets routed, %d nets removed" % (len(rerouted), len(created), len(deleted)))

    for failure in failures:
        print("FAIL: changes: %s" % failure)
    print("changes: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

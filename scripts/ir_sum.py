#!/usr/bin/env python3
"""Whole-engine static IR drop."""

import argparse
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")


class Missing(Exception):
    pass


def read_report(path):
    """Drop of each rail from one level's sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: cannot read: {error}")
    module = report.get("top")
    if not module:
        raise Missing(f"{path}: no top module named")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise Missing(f"{path}: no ir check in the report")
    items = {item.get("name"): item for item in ir.get("items", [])}

    rails = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{path}: no drop/{rail} item under the ir check")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Missing(f"{path}: unread drop/{rail} text: {item.get('text')!r}")
        percent, limit, millivolts, place = match.groups()
        rails[rail] = {"pct": float(percent), "limit": float(limit), "mv": float(millivolts), "at": place}

    # Check the rails against the report's own figure
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise Missing(f"{path}: no ir_drop_pct figure")
    worst = max(rail["pct"] for rail in rails.values())
    if abs(figure - worst) > 1e-4:
        raise Missing(f"{path}: ir_drop_pct {figure} is not the worst rail's {worst}")
    return {"path": path, "module": module, "status": ir.get("status", "?"), "rails": rails}


def read_spread(paths):
    """Drop of each rail from the spread analysis of the top, one file a rail."""
    rails = {}
    failures = []
    module = None
    for path in paths:
        try:
            with open(path) as handle:
                result = json.load(handle)
        except (OSError, ValueError) as error:
            raise Missing(f"{path}: cannot read: {error}")
        if result.get("kind") != "ir_spread":
            raise Missing(f"{path}: not a result of scripts/ir_spread.tcl")
        rail = result.get("rail")
        if rail not in RAILS:
            raise Missing(f"{path}: unknown rail {rail!r}")
        if rail in rails:
            raise Missing(f"{path}: {rail} is given twice")
        try:
            rails[rail] = {"pct": float(result["pct"]), "limit": float(result["limit"]),
                           "mv": float(result["mv"]), "at": str(result["at"])}
        except (KeyError, TypeError, ValueError) as error:
            raise Missing(f"{path}: unread figure: {error}")
        module = module or result.get("module")
        failures += [f"{path}: {failure}" for failure in result.get("failures", [])]
    for rail in RAILS:
        if rail not in rails:
            raise Missing(f"no spread result for {rail}")
    if not module:
        raise Missing(f"{paths[0]}: no module named")
    return {"path": " ".join(paths), "module": module, "status": "FAIL" if failures else "complete",
            "rails": rails, "failures": failures}


def supply_mv(rail):
    """Supply implied by a rail's drop, or None where the drop is too small to tell."""
    if rail["pct"] <= 0.0 or rail["mv"] < 0.1:
        return None
    return rail["mv"] / (rail["pct"] / 100.0)


def main():
    parser = argparse.ArgumentParser(description="Add the top's static IR drop to each partition's, a rail at a time.")
    parser.add_argument("reports", nargs="+",
                        help="report.json of the top's whole sign-off run, then of each partition's (only those with --spread)")
    parser.add_argument("--spread", action="append", default=[], metavar="RAIL.json",
                        help="a rail's result of scripts/ir_spread.tcl, in place of the top's report (once a rail)")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply a rail (default 3)")
    parser.add_argument("--out", default="build/ir_sum", help="folder for the table (default build/ir_sum)")
    arguments = parser.parse_args()

    # Read every level
    levels = []
    failures = []
    try:
        if arguments.spread:
            top = read_spread(arguments.spread)
            print(f"ir_sum: read {top['path']}: {top['module']}, spread analysis {top['status']}")
            failures += top["failures"]
            levels.append(top)
        for path in arguments.reports:
            level = read_report(path)
            print(f"ir_sum: read {path}: {level['module']}, ir check {level['status']}")
            levels.append(level)
    except Missing as error:
        print(f"FAIL: {error}")
        return 1
    if len(levels) < 2:
        print("FAIL: no partition's report given")
        return 1
    top, partitions = levels[0], levels[1:]

    modules = [level["module"] for level in levels]
    if len(set(modules)) != len(modules):
        failures.append(f"a level is given twice: {', '.join(modules)}")

    # Check that every level was analysed at one supply
    # The drops are added as shares of the supply, which only holds where
    # every report used the same one.
    supplies = [(level["module"], rail, supply_mv(values))
                for level in levels for rail, values in level["rails"].items()]
    known = [entry for entry in supplies if entry[2] is not None]
    if not known:
        failures.append("no drop is large enough to show the supply")
    else:
        low = min(known, key=lambda entry: entry[2])
        high = max(known, key=lambda entry: entry[2])
        print(f"ir_sum: supply {low[2]:.0f} to {high[2]:.0f} mV as the drops imply")
        if high[2] > low[2] * 1.03:
            failures.append(f"supplies differ: {low[0]} {low[1]} at {low[2]:.0f} mV, {high[0]} {high[1]} at {high[2]:.0f} mV")

    # List each level on its own
    lines = [f"{'level':20s} {'rail':4s} {'drop %':>8s} {'mV':>7s} {'share %':>8s}  worst at"]
    for level in levels:
        for rail, values in level["rails"].items():
            lines.append(f"{level['module']:20s} {rail:4s} {values['pct']:8.3f} {values['mv']:7.2f} {values['limit']:8.2f}  {values['at']}")
            if values["pct"] > values["limit"]:
                # The spread analysis is this check's own figure of the top, so its share binds.
                if level is top and arguments.spread:
                    failures.append(f"{level['module']} {rail}: {values['pct']:.3f}% over its own share of {values['limit']:g}%")
                else:
                    print(f"ir_sum: note: {level['module']} {rail} {values['pct']:.3f}% is over its own share of {values['limit']:g}%")
    lines.append("")

    # Add the top's drop to each partition's
    lines.append(f"{'partition':20s} {'rail':4s} {'top %':>8s} {'own %':>8s} {'total %':>8s} {'limit %':>8s}  verdict")
    for partition in partitions:
        for rail in RAILS:
            total = top["rails"][rail]["pct"] + partition["rails"][rail]["pct"]
            verdict = "pass" if total <= arguments.limit else "FAIL"
            lines.append(f"{partition['module']:20s} {rail:4s} {top['rails'][rail]['pct']:8.3f} "
                         f"{partition['rails'][rail]['pct']:8.3f} {total:8.3f} {arguments.limit:8.2f}  {verdict}")
            if verdict != "pass":
                failures.append(f"{partition['module']} {rail}: {total:.3f}% with the top's drop, over {arguments.limit:g}%")

    # Write and print the table
    table = "\n".join(lines)
    print(table)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "ir_sum.txt"), "w") as handle:
        handle.write(f"top: {top['path']}\n")
        for partition in partitions:
            handle.write(f"partition: {partition['path']}\n")
        handle.write(table + "\n")
        for failure in failures:
            handle.write(f"FAIL: {failure}\n")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    worst = max(top["rails"][rail]["pct"] + partition["rails"][rail]["pct"] for partition in partitions for rail in RAILS)
    print(f"ir_sum: worst rail {worst:.3f}% of the supply, within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

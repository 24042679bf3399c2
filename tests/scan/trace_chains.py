#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_CELL = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)

    module = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
    if not module:
        fail(f"{path}: no module")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))

    # Split the body into statements and keep cells and assigns
    body = text[module.end():]
    body = body[body.index(";") + 1:]
    cells = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "inout", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = net.strip()
        cells.append((cell, net_name(name), pins))
    return module.group(1), ports, cells, aliases


def trace(path, chains):
    module, ports, cells, aliases = read_netlist(path)

    # Map every net to the cell pin that drives it
    drivers = {}
    flops = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                drivers[net_name(net)] = (cell, name, pins)
        if SCAN_CELL.match(cell):
            flops[name] = pins

    # Scan flops with a connected output are the ones to chain, the rest are spares
    chained = {name for name, pins in flops.items() if pins.get("QN")}
    spares = len(flops) - len(chained)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = net_name(aliases[net])
        return net

    # Walk back from a net through buffers and inverters to a flop or a port
    def source(net):
        inversions = 0
        for _ in range(1000):
            net = resolve(net)
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return ("port", net, inversions)
            if net not in drivers:
                return ("open", net, inversions)
            cell, name, pins = drivers[net]
            if SCAN_CELL.match(cell):
                return ("flop", name, inversions)
            if INVERTER_CELL.match(cell):
                inversions += 1
            elif not BUFFER_CELL.match(cell):
                return ("cell", f"{cell} {name}", inversions)
            net = net_name(pins["A"])
        return ("loop", net, inversions)

    results = []
    visited = set()
    for index in chains:
        kind, name, inversions = source(f"scan_out[{index}]")
        length = 0
        while kind == "flop":
            if name in visited:
                fail(f"chain {index}: flop {name} on two chains or in a loop")
            visited.add(name)
            length += 1
            inversions += 1
            step_kind, step_name, step_inversions = source(net_name(flops[name]["SI"]))
            kind, name, inversions = step_kind, step_name, inversions + step_inversions
        if kind != "port":
            fail(f"chain {index}: trace stops at {kind} {name} after {length} flops")
        if name != f"scan_in[{index}]":
            fail(f"chain {index}: starts at {name}, not scan_in[{index}]")
        if length == 0:
            fail(f"chain {index}: no flops between scan_in and scan_out")
        results.append((index, length, inversions % 2))
        print(f"trace: chain {index} has {length} flops, {'inverting' if inversions % 2 else 'non-inverting'}")

    missing = chained - visited
    if missing:
        fail(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    print(f"trace: {len(visited)} scan flops on {len(chains)} chains, {spares} spare scan flops off the chains")
    return module, ports, results


def write_stub(path, out):
    module, ports, _, _ = read_netlist(path)
    with open(out, "a") as handle:
        handle.write(f"module {module} (\n")
        handle.write(",\n".join(f"    {direction} wire {width} {name}".replace("  ", " ") for direction, width, name in ports))
        handle.write("\n);\nendmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", default="", help="chain indices, separated by spaces")
    parser.add_argument("--table")
    parser.add_argument("--stub", action="append", default=[], help="netlist of a black box")
    parser.add_argument("--stub-out")
    args = parser.parse_args()

    chains = [int(word) for word in args.chains.split()]
    if chains:
        _, _, results = trace(args.netlist, chains)
        with open(args.table, "w") as handle:
            for index, length, polarity in results:
                handle.write(f"{index} {length} {polarity}\n")

    # Write empty modules for the partitions that the level holds as black boxes
    if args.stub_out:
        open(args.stub_out, "w").close()
        for stub in args.stub:
            write_stub(stub, args.stub_out)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cell classes of a netlist or layout."""

import argparse
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
MACROS = re.compile(r"^(fakeram|impairment_slice$|release_scheduler$)")
FLOPS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")

# Classes in the order of the table
# Taps, fill and macros are counted apart from the cells.
CLASSES = [
    ("logic", "synthesized logic"),
    ("registers", "registers"),
    ("clock_gates", "clock gates"),
    ("spares", "spares and their ties"),
    ("port_buffers", "port buffers"),
    ("clock_tree", "clock tree buffers"),
    ("sram_clock", "SRAM clock buffers"),
    ("trunk", "trunk and branches"),
    ("delay_chains", "trunk delay chains"),
    ("hold_sram", "hold buffers to an SRAM"),
    ("hold_scan", "hold buffers to a scan input"),
    ("hold_other", "other hold buffers"),
    ("repair", "repair cells"),
    ("ties", "tie cells of the layout"),
]
PHYSICAL = [("taps", "tap cells"), ("fill", "fillers and decaps")]


def classify(name, master):
    """Class of one instance, or None when it fits none."""
    if MACROS.match(master):
        return "macros"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("ICG"):
        return "clock_gates"
    if FLOPS.match(master):
        return "registers" if "$_" in name else None
    if re.fullmatch(r"_\d+_", name):
        return "logic"
    if master.startswith("TIE"):
        return "ties"
    if re.fullmatch(r"remap\d+", name):
        return "repair"
    if not master.startswith(("BUF", "INV", "CKINV")):
        return None
    if re.fullmatch(r"(input|output)\d+", name):
        return "port_buffers"
    if re.fullmatch(r"clkbuf_sram_\d+", name):
        return "sram_clock"
    if name.startswith("clkbuf_"):
        return "clock_tree"
    if re.fullmatch(r"trunk_(root|\d+)|branch_\w+_\d+", name):
        return "trunk"
    if re.fullmatch(r"\w+_delay_\d+", name):
        return "delay_chains"
    if re.fullmatch(r"hold\d+", name):
        return "hold"
    if re.fullmatch(r"(rebuffer|load_slew|wire)\d+", name):
        return "repair"
    return None


def statements(handle, end):
    """Yield the text of each statement, comments removed."""
    pending = []
    in_comment = False
    for line in handle:
        if in_comment or "/*" in line or "//" in line:
            kept = []
            position = 0
            while position < len(line):
                if in_comment:
                    close = line.find("*/", position)
                    if close < 0:
                        position = len(line)
                    else:
                        in_comment = False
                        position = close + 2
                elif line.startswith("/*", position):
                    in_comment = True
                    position += 2
                elif line.startswith("//", position):
                    break
                else:
                    kept.append(line[position])
                    position += 1
            line = "".join(kept)
        pending.append(line)
        if end in line or line.lstrip().startswith(("endmodule", "END ")):
            yield "".join(pending).strip()
            pending = []
    if "".join(pending).strip():
        yield "".join(pending).strip()


def plain(name):
    """Name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_verilog(path):
    """Instances as name to master, and nets as name to (instance, pin) loads."""
    instances = {}
    nets = defaultdict(list)
    token = re.compile(r"\\\S+|[^\s(]+")
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)")
    modules = 0
    finished = False
    with open(path) as handle:
        for text in statements(handle, ";"):
            words = text.split(None, 1)
            if not words:
                continue
            if words[0] == "module":
                modules += 1
            finished = words[0] == "endmodule"
            if words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            master = words[0]
            rest = words[1] if len(words) > 1 else ""
            if rest.startswith("#"):
                raise ValueError(f"{path}: parameters on instance of {master} are not handled")
            found = token.match(rest)
            if not found or "(" not in rest:
                raise ValueError(f"{path}: cannot read statement: {text[:80]}")
            name = plain(found.group(0))
            instances[name] = master
            for pin_name, net in pin.findall(rest[found.end():]):
                for bit in net.strip().strip("{}").split(","):
                    if bit.strip():
                        nets[plain(bit.strip())].append((name, pin_name))
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, expected one flat module")
    if not finished:
        raise ValueError(f"{path}: no endmodule, the file is cut short")
    return instances, nets


def read_def(path):
    """Instances and net loads from the COMPONENTS and NETS sections of a DEF."""
    instances = {}
    nets = defaultdict(list)
    section = None
    declared = {}
    read = Counter()
    finished = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for text in statements(handle, ";"):
            words = text.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END":
                finished = words[1:2] == ["DESIGN"]
                section = None
                continue
            if section in declared and words[0] == "-":
                read[section] += 1
            if section == "COMPONENTS" and words[0] == "-":
                instances[plain(words[1])] = words[2]
            elif section == "NETS" and words[0] == "-":
                head = text.split("+", 1)[0]
                for instance, pin_name in connection.findall(head):
                    if instance != "PIN":
                        nets[plain(words[1])].append((plain(instance), pin_name))
    if not finished:
        raise ValueError(f"{path}: no END DESIGN, the file is cut short")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise ValueError(f"{path}: no {section} section")
        if read[section] != declared[section]:
            raise ValueError(f"{path}: {read[section]} of {declared[section]} {section.lower()} read")
    return instances, nets


def split_holds(instances, nets, holds):
    """Split hold buffers by the pins at the end of their chain."""
    outputs = {}
    for net, loads in nets.items():
        for instance, pin_name in loads:
            if instance in holds and pin_name == "Y":
                outputs[instance] = net

    # Follow each output through any further hold buffers to the real loads
    # Repair often stacks several hold buffers in front of one pin, and all of
    # them are there for that pin.
    kinds = Counter()
    for hold in holds:
        ends = []
        seen = {hold}
        waiting = [hold]
        while waiting:
            driver = waiting.pop()
            for instance, pin_name in nets.get(outputs.get(driver), []):
                if instance in seen:
                    continue
                if instance in holds:
                    seen.add(instance)
                    waiting.append(instance)
                else:
                    ends.append((instance, pin_name))
        if any(instances[instance].startswith("fakeram") for instance, _ in ends):
            kinds["hold_sram"] += 1
        elif any(pin_name == "SI" and FLOPS.match(instances[instance]) for instance, pin_name in ends):
            kinds["hold_scan"] += 1
        else:
            kinds["hold_other"] += 1
    return kinds


def count(path):
    """Class counts of one file, with the instances that fit no class."""
    reader = read_def if path.endswith(".def") else read_verilog
    instances, nets = reader(path)
    counts = Counter()
    unknown = []
    holds = set()
    for name, master in instances.items():
        kind = classify(name, master)
        if kind is None:
            unknown.append((name, master))
        elif kind == "hold":
            holds.add(name)
        else:
            counts[kind] += 1
    counts.update(split_holds(instances, nets, holds))
    return counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="flat Verilog netlists or DEF files, one column each")
    parser.add_argument("--names", help="comma-separated column headings")
    args = parser.parse_args()
    headings = args.names.split(",") if args.names else [name.split("/")[-1] for name in args.files]
    if len(headings) != len(args.files):
        sys.exit("cell_classes: as many names as files are needed")

    # Count each file
    columns = []
    status = 0
    for path in args.files:
        print(f"cell_classes: reading {path}", file=sys.stderr)
        try:
            counts, unknown = count(path)
        except (OSError, ValueError) as error:
            print(f"cell_classes: FAIL {error}", file=sys.stderr)
            return 1
        if not sum(counts.values()):
            print(f"cell_classes: FAIL {path}: no instances", file=sys.stderr)
            status = 1
        for name, master in unknown[:20]:
            print(f"cell_classes: FAIL {path}: {name} ({master}) fits no class", file=sys.stderr)
        if unknown:
            print(f"cell_classes: FAIL {path}: {len(unknown)} instances fit no class", file=sys.stderr)
            status = 1
        counts["unknown"] = len(unknown)
        columns.append(counts)

    # Print the table
    width = max(len(heading) for heading in headings + ["0000000"]) + 2
    rows = [("", headings)]
    for key, label in CLASSES:
        rows.append((label, [column[key] for column in columns]))
    rows.append(("cells, taps and fill aside", [sum(column[key] for key, _ in CLASSES) for column in columns]))
    for key, label in PHYSICAL:
        rows.append((label, [column[key] for column in columns]))
    rows.append(("cells with taps and fill", [sum(column[key] for key, _ in CLASSES + PHYSICAL) for column in columns]))
    rows.append(("macros", [column["macros"] for column in columns]))
    rows.append(("fits no class", [column["unknown"] for column in columns]))
    for label, values in rows:
        print(f"{label:30s}" + "".join(f"{value:>{width}}" for value in values))
    print("cell_classes: " + ("FAIL" if status else "all instances classified"), file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Broken copies of a scan netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=["cut", "gate"], required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ (\S+) +\(([^;]*)\);", text))
    chained = [flop for flop in flops if ".QN(" in flop.group(2) and "scan_in" not in flop.group(2)]
    if not chained:
        print("FAIL: no chained scan flops")
        sys.exit(1)

    # Tie the scan input of the middle flop low, cutting one link
    if args.fault == "cut":
        flop = chained[len(chained) // 2]
        body = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group(0))
        text = text[:flop.start()] + body + text[flop.end():]
        print(f"case: scan input of {flop.group(1)} tied low")

    # Tie the test enable of a clock gate that clocks scan flops low
    if args.fault == "gate":
        clocks = set(name.strip() for name in re.findall(r"\.CLK\(([^)]*)\)", " ".join(flop.group(2) for flop in chained)))

        # Follow clock buffers, which a routed netlist has below each gate
        buffered = {}
        for buffer in re.finditer(r"BUFx\w*_ASAP7_75t_\w+ \S+ +\(([^;]*)\);", text):
            source = re.search(r"\.A\(([^)]*)\)", buffer.group(1))
            sink = re.search(r"\.Y\(([^)]*)\)", buffer.group(1))
            if source and sink:
                buffered.setdefault(source.group(1).strip(), []).append(sink.group(1).strip())

        def reaches_flop(net):
            seen = set()
            waiting = [net]
            while waiting:
                current = waiting.pop()
                if current in clocks:
                    return True
                if current not in seen:
                    seen.add(current)
                    waiting.extend(buffered.get(current, []))
            return False

        for gate in re.finditer(r"ICGx\d\w*_ASAP7_75t_\w+ (\S+) +\(([^;]*)\);", text):
            output = re.search(r"\.GCLK\(([^)]*)\)", gate.group(2))
            if output and reaches_flop(output.group(1).strip()):
                body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", gate.group(0))
                text = text[:gate.start()] + body + text[gate.end():]
                print(f"case: test enable of clock gate {gate.group(1)} tied low")
                break
        else:
            print("FAIL: no clock gate clocks a scan flop")
            sys.exit(1)

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

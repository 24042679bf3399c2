#!/usr/bin/env python3
# Threshold variants of the cell models

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the platform's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-to-output", type=float, default=0.05, help="ns")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.models, "empty.v"))
    if len(sources) < 6:
        print(f"FAIL: cell models not found in {args.models}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    # Copy every module under the L and SL names, leaving the primitives to the kit's own files
    blocks = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        blocks += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    for variant in ("L", "SL"):
        with open(os.path.join(args.out, f"cells_{variant}.v"), "w") as handle:
            handle.write("`timescale 1ns/10ps\n`celldefine\n")
            for block in blocks:
                handle.write(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{variant}", block) + "\n\n")
            handle.write("`endcelldefine\n")
    print(f"cells: {len(blocks)} models copied as L and SL variants into {args.out}")

    # Give every scan flop a clock-to-output delay, so that a clock edge that
    # arrives a few deltas late through a clock gate still samples the old data.
    delay = args.clock_to_output
    with open(os.path.join(args.out, "clock_to_output.sdf"), "w") as handle:
        handle.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "scan")\n (TIMESCALE 1ns)\n')
        for variant in ("R", "L", "SL"):
            for drive in (1, 2, 3, 4):
                handle.write(f' (CELL (CELLTYPE "SDFHx{drive}_ASAP7_75t_{variant}") (INSTANCE *)\n')
                handle.write(f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN ({delay}) ({delay})))))\n")
        handle.write(")\n")


if __name__ == "__main__":
    main()

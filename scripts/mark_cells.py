#!/usr/bin/env python3
"""Mark the late change's cells on the changed slice's picture."""

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("cells")
    parser.add_argument("output")
    parser.add_argument("--comment", default="")
    args = parser.parse_args()

    # Read the die and the cell centres, in um
    with open(args.cells) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows or rows[0][0] != "die":
        sys.exit(f"mark_cells: {args.cells} does not start with the die size")
    die_width, die_height = float(rows[0][1]), float(rows[0][2])
    centres = [(float(x), float(y)) for _, x, y in rows[1:]]
    if not centres:
        sys.exit(f"mark_cells: {args.cells} lists no cell")

    # Find the die in the picture, which the drawing surrounds with one margin on every side
    size = subprocess.run(["identify", "-format", "%w %h", args.picture],
                          check=True, capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale = (width - height) / (die_width - die_height)
    margin = (width - die_width * scale) / 2
    if scale <= 0 or margin < 0:
        sys.exit(f"mark_cells: a die of {die_width} x {die_height} um is not found in {width} x {height} pixels")

    # Draw a white dot on each cell
    command = ["convert", args.picture, "-fill", "white", "-stroke", "black", "-strokewidth", "1"]
    for x, y in centres:
        column = margin + x * scale
        row = height - margin - y * scale
        command += ["-draw", f"circle {column:.0f},{row:.0f} {column + 3:.0f},{row:.0f}"]
    command += ["-colors", "32", "-define", "png:exclude-chunk=date,time", "-set", "comment", args.comment, args.output]
    subprocess.run(command, check=True)
    print(f"mark_cells: {len(centres)} cells marked on {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draws the worst static drop in each square of the die from the sign-off check's voltage file."""
import argparse
import csv
import subprocess
import sys

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="the check's NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its rise")
    parser.add_argument("--square", type=float, default=2.0, help="side of a square, um")
    parser.add_argument("--limit", type=float, default=15.75, help="drop shown at full colour, mV")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    xs, ys, drops = [], [], []
    with open(args.voltage) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(1000 * (volts if args.ground else args.supply - volts))
    if not drops:
        sys.exit("error: no voltage in " + args.voltage)
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)

    columns = int(xs.max() / args.square) + 1
    rows = int(ys.max() / args.square) + 1
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, ((ys / args.square).astype(int), (xs / args.square).astype(int)), drops)

    # white where nothing draws current, then blue to red up to the limit
    share = numpy.clip(worst / args.limit, 0, 1)
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[..., 0] = (255 * share).astype(numpy.uint8)
    image[..., 2] = (255 * (1 - share)).astype(numpy.uint8)
    image[worst < 0] = 255
    image = image[::-1]

    header = f"P6 {columns} {rows} 255\n".encode()
    subprocess.run(["convert", "ppm:-", "-scale", "400%", args.out], input=header + image.tobytes(), check=True)
    print(f"worst drop {drops.max():.2f} mV, {rows} x {columns} squares of {args.square} um, "
          f"full colour at {args.limit} mV")


if __name__ == "__main__":
    main()

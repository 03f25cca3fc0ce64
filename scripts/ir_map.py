#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import os
import subprocess
import sys
import tempfile

import numpy


def colour(level):
    # blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="the rail's ideal voltage")
    parser.add_argument("--nominal", type=float, default=1.2, help="the supply voltage that a drop is a share of")
    parser.add_argument("--net", required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf")
    arguments = parser.parse_args()

    # Read every pin's voltage
    points = []
    with open(arguments.voltages) as handle:
        for row in csv.DictReader(handle):
            try:
                points.append((float(row["X location"]), float(row["Y location"]),
                               abs(float(row["Voltage"]) - arguments.supply)))
            except (KeyError, ValueError):
                sys.exit(f"ir map: unreadable line in {arguments.voltages}: {row}")
    if not points:
        sys.exit(f"ir map: no pins in {arguments.voltages}")
    print(f"ir map: {len(points)} pins of {arguments.net}")

    # Take the worst drop in each bin
    data = numpy.array(points)
    width = int(data[:, 0].max() // arguments.bin) + 1
    height = int(data[:, 1].max() // arguments.bin) + 1
    worst = numpy.full((height, width), -1.0)
    columns = (data[:, 0] // arguments.bin).astype(int)
    rows = (data[:, 1] // arguments.bin).astype(int)
    numpy.maximum.at(worst, (rows, columns), data[:, 2])
    top = data[:, 2].max()
    print(f"ir map: worst drop {1000 * top:.1f} mV ({100 * top / arguments.nominal:.3f}% of {arguments.nominal:g} V)")

    # Draw the map, north up, with empty bins in grey
    image = numpy.full((height, width, 3), 60, dtype=numpy.uint8)
    for row in range(height):
        for column in range(width):
            if worst[row, column] >= 0:
                image[height - 1 - row, column] = colour(worst[row, column] / top)

    # Write it and add the scale with the converter
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "map.ppm")
        with open(raw, "wb") as handle:
            handle.write(f"P6 {width} {height} 255\n".encode())
            handle.write(image.tobytes())
        scale = os.path.join(folder, "scale.ppm")
        bar = numpy.array([[colour(i / 255.0) for i in range(256)]] * 12, dtype=numpy.uint8)
        with open(scale, "wb") as handle:
            handle.write(f"P6 256 12 255\n".encode())
            handle.write(bar.tobytes())
        title = (f"{arguments.net} static drop, worst {1000 * top:.1f} mV "
                 f"({100 * top / arguments.nominal:.2f}%), {arguments.bin:g} um bins")
        if not os.path.exists(arguments.font):
            sys.exit(f"ir map: no font {arguments.font}")
        subprocess.run(["convert", raw, "-font", arguments.font, "-scale", "200%", "-background", "white", "-gravity", "north",
                        "-splice", "0x24", "-pointsize", "14", "-annotate", "+0+4", title,
                        "(", scale, "-font", arguments.font, "-scale", "256x12!", "-background", "white",
                        "-gravity", "center", "-extent", "400x16",
                        "-gravity", "west", "-pointsize", "12", "-annotate", "+2+0", "0 mV",
                        "-gravity", "east", "-annotate", "+2+0", f"{1000 * top:.1f} mV", ")",
                        "-gravity", "center", "-append", arguments.output], check=True)
    print(f"ir map: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

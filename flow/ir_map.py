#!/usr/bin/env python3
"""Static IR drop map from the sign-off command's per-pin voltages, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_drops(path, supply, ground):
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(voltage if ground else supply - voltage)
    if not drops:
        raise SystemExit(f"FAIL ir map: no pin voltages in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def colour(fraction):
    # blue through green and yellow to red
    stops = numpy.array([[0, 0, 160], [0, 170, 80], [230, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", help="NET.voltage.csv from the sign-off run's ir folder")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="the corner's supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    arguments = parser.parse_args()

    xs, ys, drops = read_drops(arguments.csv, arguments.supply, arguments.ground)
    columns = int(xs.max() / arguments.bin) + 1
    rows = int(ys.max() / arguments.bin) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    for x, y, drop in zip((xs / arguments.bin).astype(int), (ys / arguments.bin).astype(int), drops):
        if numpy.isnan(worst[y, x]) or drop > worst[y, x]:
            worst[y, x] = drop

    top = drops.max()
    pixels = colour(numpy.nan_to_num(worst / top, nan=0.0))
    pixels[numpy.isnan(worst)] = (255, 255, 255)
    pixels = pixels[::-1].repeat(arguments.scale, axis=0).repeat(arguments.scale, axis=1)
    write_png(arguments.png, numpy.ascontiguousarray(pixels))

    index = int(drops.argmax())
    print(f"ir map: {len(drops)} pins, worst drop {1000 * top:.1f} mV ({100 * top / arguments.supply:.2f}%) "
          f"at ({xs[index]:.1f}, {ys[index]:.1f}) um, red = {1000 * top:.1f} mV, blue = 0, white = no pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

import numpy

# Six levels per channel (216 colours) keep the unit colours apart and bring a
# picture of 800 by 1,100 pixels well under the 400 kB that the README takes.
LEVELS = 6


def read_ppm(path):
    data = open(path, "rb").read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or fields[3] != b"255":
        raise ValueError(f"{path} is no 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=position + 1)
    return pixels.reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_png(path, pixels, comment):
    height, width, _ = pixels.shape
    steps = numpy.rint(pixels.astype(numpy.float32) * (LEVELS - 1) / 255).astype(numpy.uint8)
    index = (steps[:, :, 0] * LEVELS + steps[:, :, 1]) * LEVELS + steps[:, :, 2]
    levels = [round(step * 255 / (LEVELS - 1)) for step in range(LEVELS)]
    palette = bytes(value for red in levels for green in levels for blue in levels for value in (red, green, blue))
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = index
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"PLTE", palette))
        if comment:
            handle.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1", "replace")))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Writes a PPM picture as a PNG of 216 colours.")
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--max-kb", type=float, default=400)
    parser.add_argument("--comment", default="", help="text kept in the PNG, such as its origin")
    arguments = parser.parse_args()
    try:
        pixels = read_ppm(arguments.ppm)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL picture: {error}")
        return 1
    colours = len(numpy.unique(pixels.reshape(-1, 3), axis=0))
    if colours < 3:
        print(f"FAIL picture: {arguments.ppm} is blank ({colours} colours)")
        return 1
    write_png(arguments.png, pixels, arguments.comment)
    size = os.path.getsize(arguments.png) / 1000
    height, width, _ = pixels.shape
    verdict = "FAIL picture" if size > arguments.max_kb else "PICTURE"
    print(f"{verdict} {arguments.png}: {width} x {height} pixels, {size:.0f} kB (limit {arguments.max_kb:.0f})")
    return 1 if size > arguments.max_kb else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import struct
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as image:
        data = image.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or fields[3] != b"255":
        raise SystemExit("%s is not an 8-bit binary PPM" % path)
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=position + 1)
    return pixels.reshape(height, width, 3)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), dtype=numpy.uint8), pixels.reshape(height, width * 3)], axis=1)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Averages a layout picture down by a whole factor and writes it as PNG.")
    parser.add_argument("source", help="binary PPM")
    parser.add_argument("target", help="PNG to write")
    parser.add_argument("--factor", type=int, default=3)
    parser.add_argument("--levels", type=int, default=16, help="levels kept of each colour")
    parser.add_argument("--marks", help="file of points in um, x and y a line, ringed in white")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the area in um that the picture shows, for the marks")
    arguments = parser.parse_args()

    pixels = read_ppm(arguments.source).astype(numpy.float64)
    if arguments.marks:
        if not arguments.area:
            raise SystemExit("--marks needs --area")
        x0, y0, x1, y1 = arguments.area
        height, width = pixels.shape[:2]
        rows, columns = numpy.mgrid[0:height, 0:width]
        marked = 0
        with open(arguments.marks) as marks:
            for line in marks:
                x, y = (float(word) for word in line.split())
                column = (x - x0) / (x1 - x0) * width
                row = (y1 - y) / (y1 - y0) * height
                distance = numpy.hypot(columns - column, rows - row)
                pixels[(distance > 9) & (distance < 15)] = 255.0
                marked += 1
        if marked == 0:
            raise SystemExit("no marks in %s" % arguments.marks)
    factor = arguments.factor
    height = pixels.shape[0] // factor * factor
    width = pixels.shape[1] // factor * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    averaged = blocks.mean(axis=(1, 3))
    step = 255.0 / (arguments.levels - 1)
    write_png(arguments.target, (numpy.round(averaged / step) * step).clip(0, 255).astype(numpy.uint8))


if __name__ == "__main__":
    main()

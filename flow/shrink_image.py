#!/usr/bin/env python3
"""Shrinks a PPM picture by an integer factor and writes it as a PNG with a small palette."""

import argparse
import struct
import sys
import zlib


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise ValueError(f"{path} is not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    return width, height, data[position + 1:position + 1 + 3 * width * height]


def draw_paths(width, height, pixels, path_file, count, colour):
    """Draws each path of the file as a polyline between its cells, worst first."""
    pixels = bytearray(pixels)
    with open(path_file) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "area" or len(lines) < 2:
        raise ValueError(f"{path_file} holds no picture area or no path")
    x_low, y_low, units, resolution = (float(lines[0][index]) for index in (1, 2, 5, 6))
    for words in lines[1:count + 1]:
        values = [float(word) for word in words[1:]]
        points = [((values[i] / units - x_low) / resolution, height - 1 - (values[i + 1] / units - y_low) / resolution)
                  for i in range(0, len(values) - 1, 2)]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step / steps
                y = y0 + (y1 - y0) * step / steps
                for dx in range(-2, 3):
                    for dy in range(-2, 3):
                        px, py = int(x) + dx, int(y) + dy
                        if 0 <= px < width and 0 <= py < height:
                            pixels[3 * (py * width + px):3 * (py * width + px) + 3] = bytes(colour)
    return bytes(pixels)


def shrink(width, height, pixels, factor, levels):
    out_width, out_height = width // factor, height // factor
    step = 256 // levels
    rows = []
    for out_y in range(out_height):
        row = []
        for out_x in range(out_width):
            total = [0, 0, 0]
            for y in range(out_y * factor, out_y * factor + factor):
                base = 3 * (y * width + out_x * factor)
                for x in range(factor):
                    for channel in range(3):
                        total[channel] += pixels[base + 3 * x + channel]
            count = factor * factor
            row.append(tuple(min(255, (value // count) // step * step + step // 2) for value in total))
        rows.append(row)
    return out_width, out_height, rows


def write_png(path, width, height, rows):
    palette = {}
    lines = []
    for row in rows:
        line = bytearray([0])
        for colour in row:
            if colour not in palette:
                if len(palette) == 256:
                    raise ValueError("more than 256 colours")
                palette[colour] = len(palette)
            line.append(palette[colour])
        lines.append(bytes(line))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    plte = b"".join(bytes(colour) for colour in sorted(palette, key=palette.get))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", plte))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    parser.add_argument("--levels", type=int, default=6, help="levels kept per colour channel")
    parser.add_argument("--paths", help="area line, then one path a line: slack and x y of each cell in DEF units")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--colour", default="255,40,40", help="red, green and blue of the lines")
    args = parser.parse_args()
    width, height, pixels = read_ppm(args.source)
    if args.paths:
        colour = tuple(int(value) for value in args.colour.split(","))
        pixels = draw_paths(width, height, pixels, args.paths, args.count, colour)
    write_png(args.target, *shrink(width, height, pixels, args.factor, args.levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())

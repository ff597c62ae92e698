#!/usr/bin/env python3
"""Draw the pixels in which two pictures differ over a third one, widened and in one colour."""

import argparse
import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA pictures without interlace are read")
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                nearest = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + nearest) & 0xFF
            elif kind != 0:
                sys.exit(f"{path}: unknown filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    colour = {3: 2, 4: 6}[channels]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the picture to draw on")
    parser.add_argument("marked", help="a picture with the marked objects")
    parser.add_argument("unmarked", help="the same picture without them")
    parser.add_argument("output")
    parser.add_argument("--colour", default="ffffff")
    parser.add_argument("--widen", type=int, default=1)
    args = parser.parse_args()

    base = read_png(args.base)
    marked = read_png(args.marked)
    unmarked = read_png(args.unmarked)
    if not base[:3] == marked[:3] == unmarked[:3]:
        sys.exit("the pictures differ in size or format")
    width, height, channels, rows = base
    colour = bytes.fromhex(args.colour)
    changed = set()
    for y in range(height):
        for x in range(width):
            cell = slice(x * channels, x * channels + 3)
            if marked[3][y][cell] != unmarked[3][y][cell]:
                changed.add((x, y))
    if not changed:
        sys.exit("the marked and unmarked pictures are equal")
    for x, y in changed:
        for dy in range(-args.widen, args.widen + 1):
            for dx in range(-args.widen, args.widen + 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    rows[y + dy][(x + dx) * channels:(x + dx) * channels + 3] = colour
    write_png(args.output, width, height, channels, rows)
    print(f"{args.output}: {len(changed)} pixels marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())

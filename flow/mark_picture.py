#!/usr/bin/env python3
# ==============================================================================
# mark_picture.py : spare clusters drawn onto a layout picture
# ==============================================================================

import argparse
import json
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path} is not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA pictures without interlace are read")
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                pa, pb, pc = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                line[i] = (line[i] + (left if pa <= pb and pa <= pc else up if pb <= pc else corner)) & 255
            elif kind != 0:
                sys.exit(f"{path}: unknown filter {kind} in row {row}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    colour = 6 if channels == 4 else 2

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("spares")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, height, channels, rows = read_png(arguments.picture)
    clusters = json.load(open(arguments.spares))["clusters"]
    if not clusters:
        sys.exit(f"{arguments.spares} records no spare cluster")

    # The picture holds the die in its middle, with the y axis upwards.
    margin_x = (width - arguments.die[0] / arguments.resolution) / 2
    margin_y = (height - arguments.die[1] / arguments.resolution) / 2
    if margin_x < 0 or margin_y < 0:
        sys.exit("the die does not fit the picture at the given resolution")
    colour = (255, 40, 40, 255)[:channels]
    for cluster in clusters:
        x0, y0, x1, y1 = cluster["box"]
        left = int(margin_x + x0 / arguments.resolution) - 1
        right = int(margin_x + x1 / arguments.resolution) + 1
        top = int(height - margin_y - y1 / arguments.resolution) - 1
        bottom = int(height - margin_y - y0 / arguments.resolution) + 1
        for row in range(max(top, 0), min(bottom, height - 1) + 1):
            for column in range(max(left, 0), min(right, width - 1) + 1):
                rows[row][column * channels:(column + 1) * channels] = bytes(colour)
    write_png(arguments.out, width, height, channels, rows)
    print(f"mark_picture: {len(clusters)} spare clusters drawn onto {arguments.out}")


if __name__ == "__main__":
    main()

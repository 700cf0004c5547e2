#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the global router's congestion report")
    parser.add_argument("level_facts", help="the level probe's JSON lines of the same database")
    parser.add_argument("out")
    parser.add_argument("--scale", type=float, default=4.0, help="um a pixel")
    args = parser.parse_args()

    facts = [json.loads(line) for line in open(args.level_facts)]
    if not facts or facts[-1].get("kind") != "end":
        sys.exit(f"{args.level_facts} is cut short")
    die = next(f for f in facts if f["kind"] == "die")
    macros = [f for f in facts if f["kind"] == "inst" and f["block"] == 1]
    width = int((die["x2"] - die["x1"]) / args.scale) + 1
    height = int((die["y2"] - die["y1"]) / args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x1, y1, x2, y2, colour):
        for row in range(max(0, int(y1 / args.scale)), min(height, int(y2 / args.scale) + 1)):
            start = max(0, int(x1 / args.scale))
            end = min(width, int(x2 / args.scale) + 1)
            flipped = height - 1 - row
            for column in range(start, end):
                pixels[(flipped * width + column) * 3:(flipped * width + column) * 3 + 3] = bytes(colour)

    for macro in macros:
        grey = (150, 150, 150) if macro["master"] == "meq_stream" else (90, 90, 90)
        fill(macro["x1"], macro["y1"], macro["x2"], macro["y2"], grey)

    text = open(args.report).read()
    entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not entries:
        sys.exit(f"{args.report}: no entry read")
    total = 0
    for congestion, x1, y1, x2, y2 in entries:
        level = min(int(congestion), 10) / 10.0
        total += int(congestion)
        fill(float(x1), float(y1), float(x2), float(y2), (255, int(200 * (1 - level)), 0))
    write_png(args.out, pixels, width, height)
    print(f"{args.out}: {len(entries)} congested gcell edges, overflow {total} tracks, {len(macros)} macros")


if __name__ == "__main__":
    main()

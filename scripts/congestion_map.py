#!/usr/bin/env python3
"""Draw a congestion map from the cell uses that congestion_map.tcl writes."""
import struct
import sys
import zlib


def colour(use):
    # Macros and obstructions grey, use from white through yellow to red, over capacity magenta
    if use < 0:
        return (90, 90, 110)
    if use > 1.0:
        return (200, 0, 200)
    if use < 0.5:
        level = int(255 - use / 0.5 * 60)
        return (level, level, level)
    share = (use - 0.5) / 0.5
    return (255, int(230 * (1 - share)), int(80 * (1 - share)))


def main():
    source, target = sys.argv[1], sys.argv[2]
    scale = 2
    with open(source) as stream:
        header = stream.readline().strip().split(",")
        columns, rows = int(header[1]), int(header[3])
        grid = [[float(value) for value in line.strip().split(",")] for line in stream]
    if len(grid) != rows or any(len(line) != columns for line in grid):
        sys.exit(f"{source}: expected {rows} rows of {columns} cells")
    raw = bytearray()
    for line in reversed(grid):
        pixels = bytearray()
        for use in line:
            pixels.extend(bytes(colour(use)) * scale)
        for _ in range(scale):
            raw.append(0)
            raw.extend(pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(bytes(raw), 9))
    png += chunk(b"IEND", b"")
    with open(target, "wb") as stream:
        stream.write(png)
    print(f"wrote {target}: {columns} by {rows} cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draw a placed block as a PNG: cell density coloured by unit, macros in grey.

Usage: layout_picture.py BOXES PNG [SIZE]. BOXES comes from scripts/dump_placement.tcl.
"""
import struct
import sys
import zlib

COLOURS = {
    "u_lanes": (220, 60, 60),
    "u_refactor": (60, 110, 230),
    "u_assembler": (240, 160, 40),
    "u_interp": (60, 180, 90),
    "u_tracker": (170, 90, 200),
    "u_ring": (40, 190, 200),
    "spare": (255, 255, 255),
    "u_bank": (120, 200, 120),
    "u_table": (120, 200, 120),
}
MACRO = (150, 150, 150)
EMPTY = (28, 28, 36)
OUTSIDE = (0, 0, 0)
LEGEND = ["u_lanes", "u_refactor", "u_assembler", "u_interp", "u_tracker", "u_ring", "spare"]


def colour_of(group):
    for prefix, colour in COLOURS.items():
        if group.startswith(prefix):
            return colour
    return (200, 200, 200)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    macros = []
    cells = []
    with open(boxes_path) as stream:
        _, x0, y0, x1, y1, _ = stream.readline().split()
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        for line in stream:
            group, *box = line.split()
            box = [int(value) for value in box]
            (macros if group == "macro" else cells).append((group, box))
    scale = size / max(x1 - x0, y1 - y0)
    width = height = size
    area = [[{} for _ in range(width)] for _ in range(height)]
    pixel_area = 1.0 / (scale * scale)
    for group, (a, b, c, d) in cells:
        column = min(width - 1, int(((a + c) / 2 - x0) * scale))
        row = min(height - 1, int(((b + d) / 2 - y0) * scale))
        key = "spare" if group == "spare" else group
        area[row][column][key] = area[row][column].get(key, 0.0) + (c - a) * (d - b)
    notch = (x0 + (x1 - x0) / 2, y0 + (y1 - y0) / 2)
    image = []
    for row in range(height):
        y = y0 + (height - 1 - row + 0.5) / scale
        line = []
        for column in range(width):
            x = x0 + (column + 0.5) / scale
            if x > notch[0] and y > notch[1]:
                line.extend(OUTSIDE)
                continue
            bucket = area[height - 1 - row][column]
            total = sum(bucket.values())
            if total == 0:
                line.extend(EMPTY)
                continue
            if "spare" in bucket:
                line.extend(COLOURS["spare"])
                continue
            group = max(bucket, key=bucket.get)
            density = min(1.0, total / pixel_area * 1.6)
            colour = colour_of(group)
            line.extend(int(EMPTY[k] + (colour[k] - EMPTY[k]) * density) for k in range(3))
        image.append(line)
    for _, (a, b, c, d) in macros:
        for row in range(height - 1 - int((d - y0) * scale), height - int((b - y0) * scale)):
            for column in range(int((a - x0) * scale), int((c - x0) * scale)):
                if 0 <= row < height and 0 <= column < width:
                    image[row][column * 3:column * 3 + 3] = list(MACRO)
    for index, name in enumerate(LEGEND):
        top = height // 2 + 20 + index * 18
        for row in range(top, top + 12):
            for column in range(width - 40, width - 28):
                image[row][column * 3:column * 3 + 3] = list(colour_of(name))
    write_png(png_path, width, height, image)


if __name__ == "__main__":
    main()

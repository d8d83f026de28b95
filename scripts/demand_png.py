# ============================================================================
# demand_png.py  Global-route demand as a PNG
# ============================================================================
"""Draws a die from route_demand.tcl's output: the guides that cross each
20 um bin, from blue through green to red at the 99.5th percentile, over
the macros in grey.

usage: demand_png.py DEMAND OUT.png [pixels per bin]
"""

import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(value):
    """Blue at 0, green at 0.5, red at 1."""
    red = max(0.0, min(1.0, 2 * value - 1))
    green = max(0.0, 1 - abs(2 * value - 1))
    blue = max(0.0, min(1.0, 1 - 2 * value))
    return [int(255 * red), int(255 * green), int(255 * blue)]


def main():
    demand_path, png_path = sys.argv[1:3]
    zoom = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    die, macros, bins = None, [], {}
    for line in open(demand_path):
        words = line.split()
        if words[0] == "die":
            die = (float(words[1]), float(words[2]))
        elif words[0] == "macro":
            macros.append([float(word) for word in words[1:5]])
        elif words[0] == "bin":
            bins[(int(words[1]), int(words[2]))] = int(words[3])
        else:
            sys.exit(f"demand_png: unparsed line: {line.strip()}")
    if die is None or not bins:
        sys.exit("demand_png: no die or no bins")
    columns, rows = int(die[0] // 20) + 1, int(die[1] // 20) + 1
    ordered = sorted(bins.values())
    top = ordered[int(0.995 * (len(ordered) - 1))]
    width, height = columns * zoom, rows * zoom
    pixels = bytearray([255] * (width * height * 3))
    for y in range(height):
        for x in range(width):
            i, j = x // zoom, rows - 1 - y // zoom
            centre = ((i + 0.5) * 20, (j + 0.5) * 20)
            inside = any(m[0] <= centre[0] <= m[2] and m[1] <= centre[1] <= m[3] for m in macros)
            value = bins.get((i, j), 0)
            if value:
                rgb = colour(min(1.0, value / top))
                if inside:
                    rgb = [(c + 150) // 2 for c in rgb]
            elif inside:
                rgb = [150, 150, 150]
            else:
                continue
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)
    write_png(png_path, width, height, pixels)
    print(f"demand_png: {png_path} {width}x{height}, red at {top} guides a bin")


if __name__ == "__main__":
    main()

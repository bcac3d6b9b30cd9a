#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG: outline, macros, the partition and standard cells by unit.

usage: layout_picture.py DEF OUT.png LEF [LEF ...]
"""
import re
import struct
import sys
import zlib

WIDTH = 640
UNIT_COLOURS = {
    "u_tracker": (214, 96, 77), "u_rbuf": (77, 146, 214), "u_wbuf": (90, 180, 120), "u_axi_slave": (230, 170, 60),
    "u_chi_link": (150, 100, 200), "u_ring_node": (120, 120, 120), "u_regs": (120, 120, 120), "u_bist": (120, 120, 120),
    "u_iso": (240, 60, 160), "u_passthru": (40, 200, 200), "u_tag": (214, 96, 77),
}
OTHER = (170, 170, 170)


# Read macro sizes from the LEF views
def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = []
    for match in re.finditer(r"- (\S+) (\S+)(?:[^;]*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        places.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, places


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = macro_sizes(lefs)
    die, places = read_def(def_path)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (WIDTH * height * 3))

    # Paint one rectangle in um
    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for column in range(max(0, int((x0 - die[0]) * scale)), min(WIDTH, int((x1 - die[0]) * scale) + 1)):
                pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = bytes(colour)

    # Draw cells, then macros and the partition on top
    print(f"layout picture: {len(places)} placed instances, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
    blocks = []
    for name, master, x, y, orient in places:
        if master in sizes:
            blocks.append((name, master, x, y, orient))
            continue
        unit = name.split("/")[0].split(".")[0]
        colour = UNIT_COLOURS.get(unit, OTHER)
        fill(x, y, x + 0.2, y + 0.27, tuple(min(255, value + 30) for value in colour))
    for name, master, x, y, orient in blocks:
        width, tall = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, tall = tall, width
        colour = (235, 220, 200) if master == "iocb_tag" else (60, 60, 60)
        fill(x, y, x + width, y + tall, colour)
    for x0, y0, x1, y1 in [(die[0], die[1], die[2], die[1] + 0.5), (die[0], die[3] - 0.5, die[2], die[3]),
                           (die[0], die[1], die[0] + 0.5, die[3]), (die[2] - 0.5, die[1], die[2], die[3])]:
        fill(x0, y0, x1, y1, (0, 0, 0))
    write_png(png_path, pixels, WIDTH, height)
    print(f"layout picture: wrote {png_path}, {WIDTH} x {height} pixels")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# unit_map.py  placement picture coloured by unit
# ==============================================================================

import argparse
import re
import struct
import zlib

COLOURS = [
    ("u_sample_in",       (230, 120,  20)),
    ("u_sample_buffer",   (200,  60,  60)),
    ("u_search_ctrl",     (120,  60, 160)),
    ("g_lane[0]",         ( 40, 110, 200)),
    ("g_lane[1]",         ( 40, 170, 220)),
    ("g_lane[2]",         ( 20,  80, 140)),
    ("u_metric_buffer",   (200, 180,  30)),
    ("u_peak_picker",     (150, 120,  30)),
    ("u_channel_est",     (220,  40, 160)),
    ("u_equalizer",       ( 40, 160,  70)),
    ("u_report",          (110,  70,  40)),
    ("u_ring",            ( 90,  90,  90)),
]
OTHER = (185, 185, 185)
MACRO = (60, 60, 60)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        cells.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4))))
    return units, die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--um-per-pixel", type=float, default=4.0)
    args = parser.parse_args()

    units, die, cells = read_def(args.def_file)
    scale = units * args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def paint(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            index = ((height - 1 - y) * width + x) * 3
            pixels[index:index + 3] = bytes(colour)

    for name, master, x, y in cells:
        px = int((x - die[0]) / scale)
        py = int((y - die[1]) / scale)
        if master.startswith("sky130_sram"):
            for dx in range(int(480 / args.um_per_pixel)):
                for dy in range(int(397 / args.um_per_pixel)):
                    paint(px + dx, py + dy, MACRO)
            continue
        if "tap" in master or "decap" in master or "fill" in master:
            continue
        colour = OTHER
        for prefix, value in COLOURS:
            if name.startswith(prefix):
                colour = value
                break
        paint(px, py, colour)
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Map the detailed router's markers over a level's floorplan.

Reads a marker report of the router (-output_drc, one "violation type" entry per
marker with its bbox and layer) and a list of the level's hard blocks (name, master
and box in um, one a line, after a "die WIDTH HEIGHT" line), and writes:
- a PNG with the markers per 5 um bin on a grey-to-red ramp and the blocks outlined;
- a table, to standard output, of markers by type and layer, by region (over each
  kind of block, between the partitions, and in the open core), and the 10 densest
  bins.

A report with no markers, an entry without a bbox, or an unparsed line is an error.

Usage: marker_map.py REPORT BLOCKS OUT.png
"""

import re
import struct
import sys
import zlib
from collections import Counter

BIN_UM = 5.0
SCALE = 3


def read_blocks(path):
    blocks = []
    die = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
                continue
            if len(fields) != 6:
                raise SystemExit(f"marker_map: unparsed block line: {line.rstrip()}")
            blocks.append((fields[0], fields[1], *map(float, fields[2:])))
    if die is None:
        raise SystemExit("marker_map: the block list has no die line")
    return die, blocks


BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if kind is not None:
                    raise SystemExit(f"marker_map: line {number}: a marker without a bbox")
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:") or text.startswith("comment:"):
                continue
            elif text.startswith("bbox"):
                match = BBOX.match(text)
                if not match or kind is None:
                    raise SystemExit(f"marker_map: line {number}: unparsed: {text}")
                x0, y0, x1, y1 = map(float, match.groups()[:4])
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
            else:
                raise SystemExit(f"marker_map: line {number}: unparsed: {text}")
    if kind is not None:
        raise SystemExit("marker_map: the last marker has no bbox")
    if not markers:
        raise SystemExit(f"marker_map: no markers in {path}")
    return markers


def region(x, y, blocks):
    for name, master, x0, y0, x1, y1 in blocks:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {master}"
    partitions = [b for b in blocks if b[1] == "rgr_port"]
    if partitions and y <= max(b[5] for b in partitions):
        return "between partitions"
    return "open core"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    report, block_list, out = sys.argv[1:]
    (die_w, die_h), blocks = read_blocks(block_list)
    markers = read_markers(report)

    print(f"markers {len(markers)}")
    by_kind = Counter((kind, layer) for kind, layer, _, _ in markers)
    print("by type and layer:")
    for (kind, layer), count in sorted(by_kind.items(), key=lambda item: -item[1])[:20]:
        print(f"  {count:7d}  {kind} on {layer}")
    by_region = Counter(region(x, y, blocks) for _, _, x, y in markers)
    area = {"open core": die_w * die_h}
    for name, master, x0, y0, x1, y1 in blocks:
        area[f"over {master}"] = area.get(f"over {master}", 0) + (x1 - x0) * (y1 - y0)
        area["open core"] -= (x1 - x0) * (y1 - y0)
    print("by region (markers, markers per 100 um2):")
    for name, count in by_region.most_common():
        density = f"{100 * count / area[name]:.2f}" if name in area and area[name] > 0 else "-"
        print(f"  {count:7d}  {density:>6}  {name}")

    columns = int(die_w / BIN_UM) + 1
    rows = int(die_h / BIN_UM) + 1
    bins = Counter((int(x / BIN_UM), int(y / BIN_UM)) for _, _, x, y in markers)
    print(f"densest {BIN_UM:g} um bins (x0, y0 in um: markers):")
    for (column, row), count in bins.most_common(10):
        print(f"  ({column * BIN_UM:.0f}, {row * BIN_UM:.0f}): {count}  {region((column + 0.5) * BIN_UM, (row + 0.5) * BIN_UM, blocks)}")

    peak = max(bins.values())
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for (column, row), count in bins.items():
        level = min(1.0, count / (0.5 * peak))
        colour = (255, int(230 * (1 - level)), int(230 * (1 - level)))
        for dy in range(SCALE):
            for dx in range(SCALE):
                px = column * SCALE + dx
                py = (rows - 1 - row) * SCALE + dy
                offset = (py * width + px) * 3
                pixels[offset:offset + 3] = bytes(colour)
    for name, master, x0, y0, x1, y1 in blocks:
        colour = (0, 0, 200) if master == "rgr_port" else (0, 140, 0)
        left, right = int(x0 / BIN_UM * SCALE), min(width - 1, int(x1 / BIN_UM * SCALE))
        top, bottom = int((rows - y1 / BIN_UM) * SCALE), min(height - 1, int((rows - y0 / BIN_UM) * SCALE))
        for px in range(left, right + 1):
            for py in (top, bottom):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)
        for py in range(top, bottom + 1):
            for px in (left, right):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)
    write_png(out, width, height, pixels)
    print(f"map {out}: {width} x {height} px, {BIN_UM:g} um bins, full red at {peak // 2} markers or more (peak {peak})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Where a detailed route's violations sit.

Reads one violation report of the router (the flow's 5_route_drc.rpt or the
per-pass reports next to it) and prints:
  - the count by kind and layer,
  - how the violations spread over square tiles of the die: how many tiles
    hold half and nine tenths of them, and the worst tiles with their kinds,
  - the nets named most often among the sources,
and writes a heat map of the die as a PNG (one tile a square of SCALE
pixels), a deeper red where more violations sit, with the outlines of the
hardened blocks (blue) and blockages (grey) from a box list written by
scripts/picture_boxes.tcl.

Usage:
  drc_map.py REPORT (--die W H | --boxes FILE) [--tile UM] [--png OUT]
             [--scale N] [--top N]

A line of the report that is not understood stops the script with an error,
so a changed report format is never read as fewer violations.
"""
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

TYPE_RE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SRCS_RE = re.compile(r"^\s*srcs:\s*(.*)$")
BBOX_RE = re.compile(
    r"^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)\s*$")
# Lines the router writes that carry nothing the map needs.
SKIP_RE = re.compile(r"^\s*(comment:.*|congestion information:.*)?$")


def parse(path):
    violations = []
    kind = None
    srcs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            m = TYPE_RE.match(line)
            if m:
                kind, srcs = m.group(1), []
                continue
            m = SRCS_RE.match(line)
            if m:
                if kind is None:
                    sys.exit(f"{path}:{number}: srcs before any violation type")
                srcs = m.group(1).split()
                continue
            m = BBOX_RE.match(line)
            if m:
                if kind is None:
                    sys.exit(f"{path}:{number}: bbox before any violation type")
                x1, y1, x2, y2 = (float(v) for v in m.group(1, 2, 3, 4))
                violations.append((kind, m.group(5), (x1 + x2) / 2, (y1 + y2) / 2, srcs))
                kind = None
                continue
            if SKIP_RE.match(line):
                continue
            sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"{path}: violation '{kind}' without a bbox at the end")
    return violations


def read_boxes(path):
    """Die, block and blockage boxes and the cells' boxes (cells, taps)
    from scripts/picture_boxes.tcl."""
    die = None
    outlines = []
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
            kind = fields[0]
            box = tuple(float(v) for v in fields[1:])
            if kind == "die":
                die = box
            elif kind in ("block", "blockage"):
                outlines.append((kind, box))
            elif kind in ("cell", "tap"):
                cells.append(box)
            else:
                sys.exit(f"{path}:{number}: unknown kind {kind}")
    if die is None:
        sys.exit(f"{path}: no die line")
    return die, outlines, cells


def overlap(box, x1, y1, x2, y2):
    return max(0.0, min(box[2], x2) - max(box[0], x1)) * max(0.0, min(box[3], y2) - max(box[1], y1))


def tile_utilization(cols, rows, tile, outlines, cells):
    """Cell area over the area that blocks and blockages leave, per tile;
    None where less than a tenth of the tile is free."""
    used = [[0.0] * cols for _ in range(rows)]
    for box in cells:
        for row in range(int(box[1] // tile), int(box[3] // tile) + 1):
            for col in range(int(box[0] // tile), int(box[2] // tile) + 1):
                if 0 <= row < rows and 0 <= col < cols:
                    used[row][col] += overlap(box, col * tile, row * tile, (col + 1) * tile, (row + 1) * tile)
    result = [[None] * cols for _ in range(rows)]
    for row in range(rows):
        for col in range(cols):
            x1, y1 = col * tile, row * tile
            taken = sum(overlap(box, x1, y1, x1 + tile, y1 + tile) for _, box in outlines)
            free = tile * tile - taken
            if free > 0.1 * tile * tile:
                result[row][col] = used[row][col] / free
    return result


def png(path, grid, scale, tile, outlines):
    """RGB PNG: white for no violation, deep red for the worst tile."""
    rows = len(grid)
    cols = len(grid[0])
    width, height = cols * scale, rows * scale
    worst = max(max(row) for row in grid) or 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for row in range(rows):
        for col in range(cols):
            # Square root, so that the many light tiles stay visible.
            level = (grid[row][col] / worst) ** 0.5
            colour = (255 - int(95 * level), 255 - int(255 * level), 255 - int(255 * level))
            for y in range(row * scale, (row + 1) * scale):
                for x in range(col * scale, (col + 1) * scale):
                    pixels[y][x] = colour
    per_pixel = tile / scale
    for kind, (x1, y1, x2, y2) in outlines:
        colour = (40, 90, 200) if kind == "block" else (110, 110, 110)
        left = min(int(x1 / per_pixel), width - 1)
        right = min(int(x2 / per_pixel), width - 1)
        bottom = min(int(y1 / per_pixel), height - 1)
        top = min(int(y2 / per_pixel), height - 1)
        for x in range(left, right + 1):
            pixels[bottom][x] = pixels[top][x] = colour
        for y in range(bottom, top + 1):
            pixels[y][left] = pixels[y][right] = colour
    raw = bytearray()
    # Row 0 is the die's bottom; a PNG starts at the top.
    for line in reversed(pixels):
        raw.append(0)
        for colour in line:
            raw += bytes(colour)
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--die", nargs=2, type=float, metavar=("W", "H"))
    group.add_argument("--boxes")
    parser.add_argument("--tile", type=float, default=20.0)
    parser.add_argument("--png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    outlines = []
    cells = []
    if args.boxes:
        die, outlines, cells = read_boxes(args.boxes)
        args.die = (die[2], die[3])
    violations = parse(args.report)
    print(f"report {args.report}: {len(violations)} violations")
    if not violations:
        return

    by_kind = Counter((kind, layer) for kind, layer, _, _, _ in violations)
    print("\nby kind and layer (largest first)")
    for (kind, layer), count in by_kind.most_common(20):
        print(f"  {count:7d}  {layer:4s} {kind}")

    cols = int(args.die[0] // args.tile) + 1
    rows = int(args.die[1] // args.tile) + 1
    grid = [[0] * cols for _ in range(rows)]
    kinds = defaultdict(Counter)
    for kind, layer, x, y, _ in violations:
        col = min(max(int(x // args.tile), 0), cols - 1)
        row = min(max(int(y // args.tile), 0), rows - 1)
        grid[row][col] += 1
        kinds[(col, row)][f"{layer} {kind}"] += 1

    counts = sorted((v for row in grid for v in row), reverse=True)
    total = len(violations)
    occupied = sum(1 for v in counts if v)
    print(f"\ntiles of {args.tile:g} um: {cols} x {rows}, {occupied} with a violation")
    for share in (0.5, 0.9):
        running = 0
        for index, value in enumerate(counts, 1):
            running += value
            if running >= share * total:
                print(f"  {share:.0%} of the violations sit in {index} tiles ({index / (cols * rows):.1%} of the die)")
                break

    utilization = tile_utilization(cols, rows, args.tile, outlines, cells) if cells else None
    def util_text(col, row):
        if utilization is None or utilization[row][col] is None:
            return "     -"
        return f"{utilization[row][col]:6.1%}"
    print(f"\nworst {args.top} tiles (lower left corner in um, count, cell utilization of the free area, main kinds)")
    tiles = sorted(kinds, key=lambda t: -grid[t[1]][t[0]])
    for col, row in tiles[:args.top]:
        main = ", ".join(f"{k} {n}" for k, n in kinds[(col, row)].most_common(3))
        print(f"  ({col * args.tile:6.1f}, {row * args.tile:6.1f})  {grid[row][col]:6d}  {util_text(col, row)}  {main}")
    if utilization is not None:
        print("\nviolations by the tile's cell utilization")
        bands = [(0.0, 0.4), (0.4, 0.5), (0.5, 0.6), (0.6, 0.7), (0.7, 0.8), (0.8, 10.0)]
        for low, high in bands:
            members = [(c, r) for r in range(rows) for c in range(cols)
                       if utilization[r][c] is not None and low <= utilization[r][c] < high]
            count = sum(grid[r][c] for c, r in members)
            label = f"{low:.0%} to {high:.0%}" if high < 10 else f"{low:.0%} and more"
            print(f"  {label:14s} {len(members):5d} tiles  {count:7d} violations  "
                  f"{count / max(1, len(members)):8.1f} a tile")

    nets = Counter()
    for _, _, _, _, srcs in violations:
        for src in srcs:
            if src.startswith("net:"):
                nets[src[4:]] += 1
    print("\nnets named most often among the sources")
    for net, count in nets.most_common(args.top):
        print(f"  {count:6d}  {net}")

    if args.png:
        png(args.png, grid, args.scale, args.tile, outlines)
        print(f"\nheat map written to {args.png} ({cols * args.scale} x {rows * args.scale} px, bottom of the die at the bottom)")


if __name__ == "__main__":
    main()

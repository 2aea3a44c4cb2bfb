#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if match:
                x0, y0, x1, y1 = (float(v) / units for v in match.groups())
                return x1 - x0, y1 - y0
    raise SystemExit("spare picture: no DIEAREA in %s" % def_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare list written by spare_list.py")
    parser.add_argument("--cells", required=True, help="picture of the whole die, cells only")
    parser.add_argument("--magick", default="magick")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--font", default="DejaVu-Sans")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    width_um, height_um = die_size(args.def_path)
    size = subprocess.run([args.magick, "identify", "-format", "%w %h", args.cells],
                          capture_output=True, text=True, check=True).stdout.split()
    width_px, height_px = int(size[0]), int(size[1])
    scale = width_px / width_um
    if abs(height_px - height_um * scale) > 2.0:
        raise SystemExit("spare picture: %s is %dx%d, not the die's %.3f x %.3f um" %
                         (args.cells, width_px, height_px, width_um, height_um))

    clusters = {}
    rows = [row for row in csv.reader(line for line in open(args.spares) if not line.startswith("#"))]
    header = rows[0]
    for values in rows[1:]:
        entry = dict(zip(header, values))
        clusters.setdefault(entry["cluster"], []).append((float(entry["x_um"]), float(entry["y_um"]), entry["kind"]))
    if not clusters:
        raise SystemExit("spare picture: no spare cells in %s" % args.spares)

    def point(x, y):
        return x * scale, height_px - y * scale

    # every spare cell a dot, flops larger, and each full cluster with its 25 um reach and its name
    draw = ["fill none", "stroke-width 1"]
    for name, cells in sorted(clusters.items()):
        cx = sum(c[0] for c in cells) / len(cells)
        cy = sum(c[1] for c in cells) / len(cells)
        px, py = point(cx, cy)
        if name != "apb":
            draw += ["stroke #ffffff", "fill none",
                     "circle %.1f,%.1f %.1f,%.1f" % (px, py, px + args.reach * scale, py)]
        for x, y, kind in cells:
            qx, qy = point(x, y)
            radius = 3.0 if kind == "flop" else 1.6
            colour = "#00e5ff" if kind == "flop" else "#ff2a2a"
            draw += ["stroke none", "fill %s" % colour,
                     "circle %.1f,%.1f %.1f,%.1f" % (qx, qy, qx + radius, qy)]
        draw += ["stroke none", "fill #ffffff", "font-size 14",
                 "text %.1f,%.1f '%s'" % (px + 8, py - 8, name)]
    drawn = subprocess.run([args.magick, args.cells, "-font", args.font, "-draw", "\n".join(draw), "-resize", "800x",
                            "-strip", "-colors", "64", "PNG8:" + args.out], capture_output=True, text=True)
    if drawn.returncode != 0:
        raise SystemExit("spare picture: drawing failed: %s" % drawn.stderr.strip()[:400])
    print("spare picture: %d clusters, %d cells drawn on %s" %
          (len(clusters), sum(len(c) for c in clusters.values()), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())

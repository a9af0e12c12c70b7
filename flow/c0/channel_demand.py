#!/usr/bin/env python3
"""Cell area and routing demand of a placed and globally routed layout, by
channel of the two-column memory floorplan.

Reads a DEF (components and die) and the global router's guide file of the
same layout, and prints, for each channel between the memory rows and for
the centre column:

- the standard-cell area placed in it, and its share of the channel's area;
- the routes that cross it: for the centre column, the vertical guides
  (Metal2, Metal4) that cross each horizontal cut through it, for a channel
  the horizontal guides (Metal3, Metal5) that cross each vertical cut
  through it, each net counted once a cut and layer; the most and the mean
  over the cuts, and the tracks that the cut offers after the global
  router's layer adjustments.

Usage: channel_demand.py LAYOUT.def ROUTE.guide [--adjust M2=0.3,...]
"""
import argparse
import collections
import re
import sys

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")


def read_def(path, lef_sizes):
    units = 1000
    die = None
    comps = []
    in_comp = False
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                nums = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in nums]
            elif line.startswith("COMPONENTS"):
                in_comp = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_comp and line.lstrip().startswith("- "):
                m = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if m:
                    name, master, x, y, orient = m.groups()
                    comps.append((name, master, int(x) / units, int(y) / units, orient))
    if die is None:
        sys.exit("FAIL: no DIEAREA in " + path)
    return units, die, comps


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as f:
            for line in f:
                parts = line.split()
                if len(parts) >= 2 and parts[0] == "MACRO":
                    macro = parts[1]
                elif macro and len(parts) >= 4 and parts[0] == "SIZE":
                    sizes[macro] = (float(parts[1]), float(parts[3]))
    return sizes


def read_guides(path, units):
    guides = []
    net = None
    with open(path) as f:
        for line in f:
            line = line.strip()
            if not line or line in ("(", ")"):
                continue
            parts = line.split()
            if len(parts) == 1:
                net = parts[0]
                continue
            x0, y0, x1, y1 = (int(v) / units for v in parts[:4])
            guides.append((net, parts[4], x0, y0, x1, y1))
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--adjust", default="Metal2=0.3,Metal3=0.25,Metal4=0.1,Metal5=0.1")
    args = parser.parse_args()
    adjust = {k: float(v) for k, v in (item.split("=") for item in args.adjust.split(","))}

    sizes = read_lef_sizes(args.lef)
    units, die, comps = read_def(args.def_file, sizes)
    macros = []
    cells = []
    for name, master, x, y, orient in comps:
        if master not in sizes:
            sys.exit(f"FAIL: no size for {master}")
        w, h = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros.append((name, x, y, x + w, y + h, orient))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells.append((name, master, x + w / 2, y + h / 2, w * h))
    if len(macros) != 10:
        sys.exit(f"FAIL: {len(macros)} memories found, 10 expected")

    def macro(prefix):
        return next(m for m in macros if m[0].startswith(prefix))

    west_right = macro("u_state_bank1")[3]
    east_left = macro("u_mask_buf1")[1]
    core_left = macro("u_sample_mem0")[1]
    core_bottom = macro("u_sample_mem0")[2]
    core_right = macro("u_mask_buf1")[3]
    core_top = die[3] - core_bottom
    lb = macro("u_line_buf0")
    rows = {p: macro(p) for p in ("u_sample_mem0", "u_sample_mem1", "u_state_bank0", "u_state_bank1",
                                   "u_line_buf0", "u_mask_buf0", "u_mask_buf1")}
    channels = collections.OrderedDict()
    channels["top strip"] = (core_left, rows["u_state_bank1"][4], core_right, core_top)
    channels["pin channel (west)"] = (core_left, lb[4], west_right, rows["u_state_bank1"][2])
    channels["selection (west)"] = (core_left, rows["u_state_bank0"][4], west_right, lb[2])
    channels["transposer (east)"] = (east_left, rows["u_mask_buf0"][4], core_right, rows["u_mask_buf1"][2])
    channels["DAC (west)"] = (core_left, rows["u_sample_mem0"][4], west_right, rows["u_sample_mem1"][2])
    channels["DAC (east)"] = (east_left, rows["u_sample_mem0"][4], core_right, rows["u_sample_mem1"][2])
    channels["centre column"] = (west_right, core_bottom, east_left, rows["u_state_bank1"][4])

    area = collections.Counter()
    for name, master, cx, cy, a in cells:
        for key, (x0, y0, x1, y1) in channels.items():
            if x0 <= cx < x1 and y0 <= cy < y1:
                area[key] += a
                break
        else:
            area["elsewhere (halos, memory edges)"] += a

    guides = read_guides(args.guide_file, units)
    print(f"layout {args.def_file}: core {core_left:.2f} {core_bottom:.2f} {core_right:.2f} {core_top:.2f}, "
          f"{len(cells)} cells, {sum(c[4] for c in cells):.0f} um2")
    print(f"guides {args.guide_file}: {len(guides)} boxes; layer adjustments {args.adjust}")
    gcell = min(g[4] - g[2] for g in guides if g[4] > g[2])
    print(f"gcell {gcell:.2f} um")
    print()
    print(f"{'region':<22} {'width':>8} {'height':>8} {'cells um2':>10} {'share':>6}  "
          f"{'direction':<10} {'most':>5} {'mean':>6} {'tracks':>6} {'most/tracks':>11}")
    for key, (x0, y0, x1, y1) in channels.items():
        w, h = x1 - x0, y1 - y0
        if w < gcell or h < gcell:
            print(f"{key:<22} {w:8.1f} {h:8.1f}   (none)")
            continue
        if key == "centre column":
            layers, span, lo, hi = VERTICAL, w, y0, y1
        else:
            layers, span, lo, hi = HORIZONTAL, h, x0, x1
        cuts = []
        c = lo + gcell
        while c < hi - 1e-6:
            cuts.append(c)
            c += gcell
        counts = []
        for cut in cuts:
            crossing = set()
            for net, layer, gx0, gy0, gx1, gy1 in guides:
                if layer not in layers:
                    continue
                if key == "centre column":
                    if gy0 < cut < gy1 and x0 <= (gx0 + gx1) / 2 < x1:
                        crossing.add((net, layer))
                else:
                    if gx0 < cut < gx1 and y0 <= (gy0 + gy1) / 2 < y1:
                        crossing.add((net, layer))
            counts.append(len(crossing))
        tracks = sum(span / PITCH[layer] * (1 - adjust.get(layer, 0)) for layer in layers)
        most = max(counts) if counts else 0
        mean = sum(counts) / len(counts) if counts else 0
        direction = "vertical" if key == "centre column" else "horizontal"
        print(f"{key:<22} {w:8.1f} {h:8.1f} {area[key]:10.0f} {area[key] / (w * h):6.1%}  "
              f"{direction:<10} {most:5d} {mean:6.0f} {tracks:6.0f} {most / tracks:11.1%}")
    print(f"{'elsewhere':<22} {'':>8} {'':>8} {area['elsewhere (halos, memory edges)']:10.0f}")


if __name__ == "__main__":
    main()

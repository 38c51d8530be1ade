#!/usr/bin/env python3
"""Track demand of global route's guides, by layer, in bins of a window.

Reads the file that scripts/track_demand.tcl writes. Each guide on a layer counts as one
track along its length in the layer's direction, and a bin's demand is that length over
the bin's track length (bin area over the layer's pitch). Power straps are not taken off
the supply, so a figure near 100% on a layer with straps is over what the router has.

  track_demand.py GUIDES --window X1 Y1 X2 Y2 [--bin W H] [--hot X1 Y1 X2 Y2]

Prints a map a layer (rows from the window's bottom) and the mean and peak demand of each
layer in the window and in the hot box, with the nets that use the hot box most.
"""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guides")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--bin", nargs=2, type=float, default=(10.0, 5.0), metavar=("W", "H"))
    parser.add_argument("--hot", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--maps", action="store_true", help="print the map of each layer")
    args = parser.parse_args()

    dbu = None
    layers = {}
    guides = []
    with open(args.guides) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu" and len(fields) == 2:
                dbu = int(fields[1])
            elif kind == "die" and len(fields) == 5:
                pass
            elif kind == "layer" and len(fields) == 4:
                layers[fields[1]] = (int(fields[2]), fields[3])
            elif kind == "guide" and len(fields) == 7:
                guides.append((fields[1], fields[2], *map(int, fields[3:])))
            else:
                sys.exit(f"{args.guides}:{number}: unparsed line: {line.strip()}")
    if dbu is None or not layers:
        sys.exit(f"{args.guides}: no units or no layers")
    if not guides:
        sys.exit(f"{args.guides}: no guides")

    x1, y1, x2, y2 = (round(v * dbu) for v in args.window)
    bw, bh = (round(v * dbu) for v in args.bin)
    columns = (x2 - x1 + bw - 1) // bw
    rows = (y2 - y1 + bh - 1) // bh
    hot = [round(v * dbu) for v in args.hot] if args.hot else None

    demand = collections.defaultdict(float)
    hot_length = collections.defaultdict(float)
    hot_nets = collections.defaultdict(lambda: collections.defaultdict(float))
    for net, layer, gx1, gy1, gx2, gy2 in guides:
        if layer not in layers:
            continue
        pitch, direction = layers[layer]
        horizontal = direction == "HORIZONTAL"
        # The guide's track runs along its middle in the layer's direction.
        if horizontal:
            across, start, end = (gy1 + gy2) // 2, gx1, gx2
            if not y1 <= across < y2:
                continue
        else:
            across, start, end = (gx1 + gx2) // 2, gy1, gy2
            if not x1 <= across < x2:
                continue
        low, high = (x1, x2) if horizontal else (y1, y2)
        step = bw if horizontal else bh
        position = max(start, low)
        while position < min(end, high):
            edge = min(end, high, low + ((position - low) // step + 1) * step)
            index = (position - low) // step
            key = (layer, index, (across - y1) // bh) if horizontal else (layer, (across - x1) // bw, index)
            demand[key] += edge - position
            if hot:
                px, py = (position, across) if horizontal else (across, position)
                if hot[0] <= px < hot[2] and hot[1] <= py < hot[3]:
                    hot_length[layer] += edge - position
                    hot_nets[layer][net] += edge - position
            position = edge

    print(f"window {args.window[0]:g} {args.window[1]:g} {args.window[2]:g} {args.window[3]:g} um, "
          f"bins {args.bin[0]:g} x {args.bin[1]:g} um, {len(guides)} guides")
    print(f"{'layer':6} {'dir':4} {'mean %':>7} {'peak %':>7} {'hot mean %':>11}  nets using the hot box most (um)")
    for layer, (pitch, direction) in layers.items():
        if layer == "M1":
            continue
        capacity = bw * bh / pitch
        values = [100 * demand[(layer, c, r)] / capacity for c in range(columns) for r in range(rows)]
        if not any(values):
            continue
        mean = sum(values) / len(values)
        line = f"{layer:6} {direction[0]:4} {mean:7.1f} {max(values):7.1f}"
        if hot:
            hot_capacity = (hot[2] - hot[0]) * (hot[3] - hot[1]) / pitch
            top = sorted(hot_nets[layer].items(), key=lambda item: -item[1])[:4]
            line += f" {100 * hot_length[layer] / hot_capacity:11.1f}  " + ", ".join(
                f"{name} {length / dbu:.0f}" for name, length in top)
        print(line)
        if args.maps:
            for r in reversed(range(rows)):
                print(f"  {(y1 + r * bh) / dbu:6.1f} " + " ".join(
                    f"{100 * demand[(layer, c, r)] / capacity:3.0f}" for c in range(columns)))


if __name__ == "__main__":
    main()

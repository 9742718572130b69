"""Fabric channel track use from global-route guides"""

# Run with: channel.py GUIDES DIE_WIDTH DIE_HEIGHT CHANNEL_LOW CHANNEL_HIGH

import re
import sys

# Count nets crossing at a quarter and three quarters of the die width
# M6 is counted over the channel and 5 um of each slice edge beside it, where
# the slices leave M6 free. Tracks are counted after the router's layer
# adjustments (fastroute.tcl).
PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
ADJUSTMENT = {"M2": 0.8, "M4": 0.25, "M6": 0.25}
SPREAD = {"M2": 0.0, "M4": 0.0, "M6": 5.0}


def main():
    guide_path, die_width, die_height, channel_low, channel_high = sys.argv[1], *map(float, sys.argv[2:6])
    dbu = 1000.0
    cuts = [die_width / 4, 3 * die_width / 4]
    crossing = {(layer, cut): set() for layer in PITCH for cut in cuts}
    net = None
    for line in open(guide_path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (float(value) / dbu for value in words[:4])
            layer = words[4]
            if layer not in PITCH or y1 <= channel_low - SPREAD[layer] or y0 >= channel_high + SPREAD[layer]:
                continue
            for cut in cuts:
                if x0 < cut < x1:
                    crossing[(layer, cut)].add(net)

    height = channel_high - channel_low
    print(f"channel {channel_low:.2f} to {channel_high:.2f} um ({height:.2f} um)")
    print("layer  cut (um)  nets  kept tracks  use")
    for (layer, cut), nets in sorted(crossing.items()):
        tracks = (height + 2 * SPREAD[layer]) / PITCH[layer] * (1 - ADJUSTMENT[layer])
        print(f"{layer:5}  {cut:8.1f}  {len(nets):4d}  {tracks:11.0f}  {len(nets) / tracks:4.0%}")


main()

#!/usr/bin/env python3
# ==============================================================================
# arrival_png.py
# Picture of clock sink latency by location
# ==============================================================================

import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from heatmap_png import write_png  # noqa: E402

DIE_UM = (285.822, 191.970)
PIXELS_PER_UM = 3
DOT = 2

# Latency in ps to colour: blue at 290, green at 320, yellow at 335, red at
# 350, white above 360
STOPS = [(290, (20, 30, 120)), (320, (40, 170, 80)), (335, (240, 220, 40)), (350, (220, 30, 30)),
         (360, (255, 255, 255))]
BACKGROUND = (0, 0, 0)


def colour(value):
    if value <= STOPS[0][0]:
        return STOPS[0][1]
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def main(csv_path, png_path):
    with open(csv_path) as handle:
        sinks = [(float(row["x_um"]), float(row["y_um"]), float(row["latency_ps"]))
                 for row in csv.DictReader(handle)]
    width = round(DIE_UM[0] * PIXELS_PER_UM)
    height = round(DIE_UM[1] * PIXELS_PER_UM)
    rows = [list(BACKGROUND) * width for _ in range(height)]

    # Late sinks are drawn last, so that they stay visible
    for x_um, y_um, latency in sorted(sinks, key=lambda sink: sink[2]):
        rgb = colour(latency)
        column = round(x_um * PIXELS_PER_UM)
        line = height - 1 - round(y_um * PIXELS_PER_UM)
        for y in range(max(0, line - DOT), min(height, line + DOT + 1)):
            for x in range(max(0, column - DOT), min(width, column + DOT + 1)):
                rows[y][3 * x:3 * x + 3] = rgb
    write_png(png_path, width, height, rows)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

#!/usr/bin/env python3
# ============================================================================
# die_area.py    Die outline of the top from the partition's size
# ============================================================================

import math
import re
import sys

SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.270
# lcm of the site and the M3 and M5 pitches: a partition placed on it keeps its pins on track
COLUMN_GRID  = 0.432
CHANNEL_MAX  = 10.0
SPINE_HEIGHT = 95.0
# Strip between each row of partitions and its die edge, eight rows high. It
# holds the port buffers in the four rows that clear both the partition's
# obstruction and the ports' M5 pins at the die edge (tapcell.tcl).
EDGE_BAND    = 2.16


def partition_size(lef_path):
    text = open(lef_path).read()
    macro = re.search(r"MACRO\s+iwq_part\b(.*?)END\s+iwq_part", text, re.S)
    if macro is None:
        sys.exit(f"die_area: no MACRO iwq_part in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return float(size.group(1)), float(size.group(2))


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def outline(width, height):
    """Die width and height, and the partitions' column pitch."""
    # Columns: four partitions, channels of at most 10 um. The die ends on a
    # whole site and row, so that the rows reach both edges.
    column_pitch = snap_down(width + CHANNEL_MAX, COLUMN_GRID)
    die_width    = snap_up(3 * column_pitch + width, SITE_WIDTH)
    die_height   = snap_up(2 * height + SPINE_HEIGHT + 2 * EDGE_BAND, ROW_HEIGHT)
    return die_width, die_height, column_pitch


if __name__ == "__main__":
    die_width, die_height, _ = outline(*partition_size(sys.argv[1]))
    print(f"0 0 {die_width} {die_height}")

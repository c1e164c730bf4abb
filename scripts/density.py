import argparse
import math
import sys
import time

import klayout.db as kdb

# Layer number, fill layer and the density range of the kit's own fill check for Magic,
# which judges windows of 700 um stepped by 70 um.
LAYERS = [
    ("li1", 67, (56, 28), 0.35, 0.60),
    ("met1", 68, (36, 28), 0.35, 0.60),
    ("met2", 69, (41, 28), 0.35, 0.60),
    ("met3", 70, (34, 28), 0.35, 0.60),
    ("met4", 71, (51, 28), 0.35, 0.60),
    ("met5", 72, (59, 28), 0.45, 0.76),
]
# labels and cuts drawn on a metal's number do not count as metal
SKIPPED_DATATYPES = {5, 10, 44}
BOUNDARY = (235, 4)
WINDOW_UM = 700.0
STEP_UM = 70.0


class Tiles(kdb.TileOutputReceiver):
    def __init__(self):
        self.area = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area[(ix, iy)] = value


def window_starts(size):
    starts = [index * STEP_UM for index in range(int((size - WINDOW_UM) / STEP_UM) + 1)]
    if size - WINDOW_UM - starts[-1] > 1e-6:
        starts.append(size - WINDOW_UM)
    return starts


def overlap(start, tile, count, size):
    """Share of each tile along one axis that lies inside the window from start."""
    shares = []
    for index in range(count):
        low = index * tile
        high = min(low + tile, size)
        inside = max(0.0, min(high, start + WINDOW_UM) - max(low, start))
        if inside > 0:
            shares.append((index, inside / (high - low)))
    return shares


def main():
    parser = argparse.ArgumentParser(description="Metal density of a layout, over the die and in windows")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    started = time.time()
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"density: {len(tops)} top cells in {arguments.gds}")
    top = tops[0]
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.bbox_per_layer(boundary).empty():
        sys.exit(f"density: no boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
    die = top.bbox_per_layer(boundary)
    if die.left != 0 or die.bottom != 0:
        sys.exit(f"density: the boundary starts at {die.p1}, not at the origin")
    width, height = die.width() * layout.dbu, die.height() * layout.dbu

    # metal area in tiles of one step, from the die's lower left corner
    processor = kdb.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = layout.dbu
    processor.tile_size(STEP_UM, STEP_UM)
    processor.tile_origin(0, 0)
    processor.frame = kdb.DBox(0, 0, width, height)
    receivers = {}
    for name, number, fill, low, high in LAYERS:
        indexes = [index for index in layout.layer_indexes()
                   if (layout.get_info(index).layer == number and layout.get_info(index).datatype not in SKIPPED_DATATYPES)
                   or (layout.get_info(index).layer, layout.get_info(index).datatype) == fill]
        if not indexes:
            sys.exit(f"density: no shapes on layer {number} ({name})")
        processor.input(name, kdb.RecursiveShapeIterator(layout, top, indexes))
        receivers[name] = Tiles()
        processor.output(f"{name}_area", receivers[name])
        processor.queue(f"_output({name}_area, to_f({name}.area(_tile.bbox)) * _dbu * _dbu)")
    processor.execute("metal density")

    columns = math.ceil(width / STEP_UM - 1e-9)
    rows = math.ceil(height / STEP_UM - 1e-9)
    across = [overlap(start, STEP_UM, columns, width) for start in window_starts(width)]
    upward = [overlap(start, STEP_UM, rows, height) for start in window_starts(height)]

    print(f"metal density of {arguments.gds}, die {width:.2f} x {height:.2f} um")
    print(f"windows of {WINDOW_UM:.0f} x {WINDOW_UM:.0f} um stepped by {STEP_UM:.0f} um from the lower left corner, "
          f"the last row and column flush with the die's edges: {len(across) * len(upward)} windows")
    print(f"{'layer':<6} {'die %':>7} {'min %':>7} {'max %':>7}  {'kit range %':>11}  {'lowest window (um)':<20} {'highest window (um)':<20}")
    for name, number, fill, low, high in LAYERS:
        tiles = receivers[name].area
        if len(tiles) != columns * rows:
            sys.exit(f"density: {len(tiles)} tiles of {name}, {columns * rows} expected")
        total = sum(tiles.values()) / (width * height)
        windows = []
        for column_shares, x in zip(across, window_starts(width)):
            for row_shares, y in zip(upward, window_starts(height)):
                area = sum(tiles[(i, j)] * share_x * share_y for i, share_x in column_shares for j, share_y in row_shares)
                windows.append((area / (WINDOW_UM * WINDOW_UM), x, y))
        lowest = min(windows)
        highest = max(windows)
        print(f"{name:<6} {100 * total:7.1f} {100 * lowest[0]:7.1f} {100 * highest[0]:7.1f}  {100 * low:5.0f} to {100 * high:2.0f}  "
              f"{f'{lowest[1]:.0f}, {lowest[2]:.0f}':<20} {f'{highest[1]:.0f}, {highest[2]:.0f}':<20}")
    print(f"density: {time.time() - started:.0f} s on {arguments.threads} threads")


main()

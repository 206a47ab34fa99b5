"""Coverage of sign-off's sampled DRC windows over repeated draws.

Generates the coverage maps and the list of unjudged windows in the run record DRC windows of release 1.3.
Each draw is a sign-off run with the drc check alone and its own output folder, whose drc folder holds one cut
of the GDS for every window judged. A cut's place is read from its extent: the die, read from the DEF, is
divided into whole windows of at most 10 um a side, and a cut belongs to the window that holds the centre of
the bounding box of its via cuts (V0 to V8), since wires that cross a window are kept whole in its cut and a cut
spans the die in its boundary layer. A cut whose centre lies outside the die, a draw folder without cuts, or an unreadable DEF
stops the script with an error.

usage: python3 runs/drc_windows.py --def build/sova_lane/final.def [--earlier MAP] DRAW_FOLDER...
Each draw folder's name ends in _s<seed>. MAP is a map of earlier draws in the form that this script prints
under "seed of the draw that first judged each window", for draws whose folders are no longer at hand. In MAP,
'+' marks a window that an earlier draw judged whose seed is not known, and it is printed so.
"""
import argparse
import math
import os
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
VIA_LAYERS = (18, 21, 25, 35, 45, 55, 65, 75, 85)     # V0 to V8 in the kit's GDS layer map


class Unreadable(Exception):
    pass


def die_of(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise Unreadable("DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    raise Unreadable(f"{def_path}: no DIEAREA")


def seed_of(folder):
    match = re.search(r"_s(\d+)$", folder.rstrip("/"))
    if not match:
        raise Unreadable(f"{folder}: name does not end in _s<seed>")
    return int(match.group(1))


def windows_of(folder, die, columns, rows):
    x0, y0, x1, y1 = die
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    drc = os.path.join(folder, "drc")
    cuts = sorted(name for name in os.listdir(drc) if re.fullmatch(r"window\d+\.gds", name))
    if not cuts:
        raise Unreadable(f"{drc}: no window cuts")
    found = []
    for name in cuts:
        layout = kdb.Layout()
        layout.read(os.path.join(drc, name))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{name}: {len(tops)} top cells")
        box = kdb.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in VIA_LAYERS and info.datatype == 0:
                box += tops[0].dbbox_per_layer(index)
        if box.empty():
            raise Unreadable(f"{name}: no via cut in the window")
        centre_x = (box.left + box.right) / 2
        centre_y = (box.bottom + box.top) / 2
        column = math.floor((centre_x - x0) / width)
        row = math.floor((centre_y - y0) / height)
        if not (0 <= column < columns and 0 <= row < rows):
            raise Unreadable(f"{folder}/{name}: centre ({centre_x:.3f}, {centre_y:.3f}) outside the die")
        found.append((column, row))
    if len(set(found)) != len(found):
        raise Unreadable(f"{folder}: a window judged twice in one draw")
    return found


def read_map(path, columns, rows):
    first = {}
    seen_rows = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or not re.fullmatch(r"r\d+", words[0]):
                continue
            row = int(words[0][1:])
            if len(words) != columns + 1 or row >= rows or row in seen_rows:
                raise Unreadable(f"{path}: bad map line {line.rstrip()!r}")
            seen_rows.add(row)
            for column, word in enumerate(words[1:]):
                if word == ".":
                    continue
                if word == "+":
                    first[(column, row)] = "+"
                    continue
                if not word.isdigit():
                    raise Unreadable(f"{path}: bad map entry {word!r}")
                first[(column, row)] = int(word)
    if len(seen_rows) != rows:
        raise Unreadable(f"{path}: {len(seen_rows)} rows where the die has {rows}")
    return first


def grid(columns, rows, cell):
    lines = []
    for row in reversed(range(rows)):
        lines.append(f"r{row:<3}" + "".join(f"{cell(column, row):>3}" for column in range(columns)))
    lines.append("    " + "".join(f"{'c' + str(c) if c < 10 else str(c):>3}" for c in range(columns)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--earlier")
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()
    try:
        die = die_of(args.def_path)
        columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
        rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
        first = read_map(args.earlier, columns, rows) if args.earlier else {}
        count = {window: 1 for window in first}
        if args.earlier:
            print(f"earlier draws: {len(first)} windows judged, counted once each below")
        print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {columns} x {rows} = {columns * rows} windows")
        for folder in sorted(args.draws, key=seed_of):
            seed = seed_of(folder)
            windows = windows_of(folder, die, columns, rows)
            new = 0
            for window in windows:
                count[window] = count.get(window, 0) + 1
                if window not in first:
                    first[window] = seed
                    new += 1
            print(f"seed {seed}: {len(windows)} windows, {new} first judged, {len(first)} of {columns * rows} so far")
    except (Unreadable, OSError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1
    print("\nseed of the draw that first judged each window ('.' none):")
    print(grid(columns, rows, lambda c, r: str(first.get((c, r), "."))))
    print("\ntimes each window was judged:")
    print(grid(columns, rows, lambda c, r: str(count.get((c, r), "."))))
    missing = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in first]
    print(f"\nnot judged: {len(missing)} of {columns * rows}")
    for column in range(columns):
        names = [f"r{r}" for c, r in missing if c == column]
        if names:
            print(f"c{column:<3} " + " ".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_files import LayoutError, box_of, read_def, read_lef  # noqa: E402

CHANNEL_LIMIT = 10.0                    # um between the two partitions of one side
FILL = re.compile(r"^(FILLER|DECAP)")


def utilization(path, macros):
    """Cells and macros over the core, which is the extent of the rows; filler, decap and spare cells are left out."""
    design = read_def(path, wires=False, sites=macros)
    if not design.rows:
        raise LayoutError(f"{path}: no rows")
    core = [min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows)]
    area = 0.0
    unknown = set()
    for name, component in design.components.items():
        if FILL.match(component.master) or name.startswith("spare_"):
            continue
        macro = macros.get(component.master)
        if macro is None:
            unknown.add(component.master)
            continue
        area += macro.width * macro.height
    if unknown:
        raise LayoutError(f"{path}: no LEF size for {', '.join(sorted(unknown)[:3])}")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    return 100.0 * area / core_area, area, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-floorplan-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-master", default="sova_lane")
    parser.add_argument("--starting-utilization", type=float, required=True,
                        help="the partition outline's starting utilization in percent, at the floorplan")
    arguments = parser.parse_args()
    failures = 0

    def result(ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {text}")

    try:
        macros, _ = read_lef(arguments.lef)
    except OSError as error:
        print(f"FAIL views: {error}")
        return 1

    # PARTITION UTILIZATION
    # The floorplan holds the synthesized cells, taps and macros, which is where the starting figure applies.
    try:
        start, area, core = utilization(arguments.lane_floorplan_def, macros)
        limit = arguments.starting_utilization
        result(start <= limit, f"partition utilization at the floorplan: {start:.1f}% "
               f"({area:.1f} of {core:.1f} um2, at most {limit:g}%), {arguments.lane_floorplan_def}")
        now, area, core = utilization(arguments.lane_def, macros)
        print(f"NOTE partition utilization now: {now:.1f}% ({area:.1f} of {core:.1f} um2), {arguments.lane_def}")
    except (OSError, LayoutError) as error:
        result(False, f"partition utilization: {error}")

    # CHANNELS
    # The partitions stand in two columns beside the spine; the channel of a column is the gap between its two.
    try:
        top = read_def(arguments.top_def, wires=False, sites=macros)
        lane = macros.get(arguments.lane_master)
        if lane is None:
            raise LayoutError(f"no LEF for {arguments.lane_master}")
        boxes = {name: box_of(component, lane, top.units) for name, component in top.components.items()
                 if component.master == arguments.lane_master}
        unplaced = [name for name in boxes if not top.components[name].placed]
        if len(boxes) != 4 or unplaced:
            raise LayoutError(f"{len(boxes)} partitions, {len(unplaced)} of them unplaced")
        middle = (top.die[0] + top.die[2]) / 2
        for side, members in (("west", [name for name, box in boxes.items() if box[2] <= middle]),
                              ("east", [name for name, box in boxes.items() if box[0] >= middle])):
            if len(members) != 2:
                result(False, f"{side} channel: {len(members)} partitions wholly on the {side} half")
                continue
            south, north = sorted(members, key=lambda name: boxes[name][1])
            channel = (boxes[north][1] - boxes[south][3]) / top.units
            result(0 < channel <= CHANNEL_LIMIT, f"{side} channel between {south} and {north}: {channel:.3f} um "
                   f"(more than 0, at most {CHANNEL_LIMIT:g} um)")
        west = max(box[2] for box in boxes.values() if box[2] <= middle)
        east = min(box[0] for box in boxes.values() if box[0] >= middle)
        print(f"NOTE spine between the columns: {(east - west) / top.units:.3f} um, {arguments.top_def}")
    except (OSError, LayoutError) as error:
        result(False, f"channels: {error}")

    print(f"{'FAIL' if failures else 'PASS'} top floorplan figures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

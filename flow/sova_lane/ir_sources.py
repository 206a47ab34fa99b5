import re
import sys

BEGIN = "# POWER SOURCES (written by flow/sova_lane/ir_sources.py from the top's and the partition's DEF)"
END = "# END OF POWER SOURCES"
MASTER = "sova_lane"
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_def(path):
    with open(path) as handle:
        return handle.read()


def units(text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit("no DEF units")
    return int(match.group(1))


def stripes(text, layer):
    """{net: [(width, x1, y1, x2, y2)]} of the straight supply stripes on a layer."""
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("no SPECIALNETS section")
    found = {}
    net = None
    pattern = re.compile(rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    for line in section.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        match = pattern.search(line)
        if not match or net is None:
            continue
        width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.setdefault(net, []).append(tuple(int(value) for value in (width, x1, y1, x2, y2)))
    return found


def placements(text):
    """[(instance, x, y, orientation)] of every partition instance in the top's DEF, in name order."""
    found = re.findall(rf"^\s*- (\S+) {MASTER} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not found:
        sys.exit(f"no {MASTER} instance is placed in the top's DEF")
    for instance, x, y, orient in found:
        if orient not in ORIENTATIONS:
            sys.exit(f"{instance} is placed {orient}; only N, FN, S and FS are handled")
    return sorted((instance, int(x), int(y), orient) for instance, x, y, orient in found)


def to_partition(x, y, origin, orient, width, height):
    """A point of the top, in um, in the partition's own frame. DEF places the turned outline's lower left corner."""
    local_x = x - origin[0]
    local_y = y - origin[1]
    if orient in ("FN", "S"):
        local_x = width - local_x
    if orient in ("S", "FS"):
        local_y = height - local_y
    return local_x, local_y


def feed_points(top_text, top_units, lane_straps, placement, width, height):
    """{net: {(x, y)}} where the top's horizontal M8 straps cross the partition's M5 straps, in its frame."""
    instance, x, y, orient = placement
    origin = (x / top_units, y / top_units)

    # Horizontal M8 straps of the top that span the whole partition.
    rails = {}
    for net, shapes in stripes(top_text, "M8").items():
        for _, x1, y1, x2, y2 in shapes:
            if y1 != y2:
                continue
            left, rail_y = to_partition(x1 / top_units, y1 / top_units, origin, orient, width, height)
            right, _ = to_partition(x2 / top_units, y2 / top_units, origin, orient, width, height)
            if 0 <= rail_y <= height and min(left, right) <= 0 and max(left, right) >= width:
                rails.setdefault(net, []).append(rail_y)

    sources = {}
    for net, straps in lane_straps.items():
        for strap_x, bottom, top in straps:
            for rail_y in rails.get(net, []):
                if bottom <= rail_y <= top:
                    sources.setdefault(net, set()).add((round(strap_x, 3), round(rail_y, 3)))
    return sources


def reach(points, straps):
    """Longest length of M5 strap from any of its points to the nearest feed point."""
    longest = 0.0
    for strap_x, bottom, top in straps:
        rows = sorted(y for x, y in points if x == round(strap_x, 3))
        if not rows:
            return float("inf")
        gaps = [rows[0] - bottom, top - rows[-1]] + [(upper - lower) / 2 for lower, upper in zip(rows, rows[1:])]
        longest = max(longest, *gaps)
    return longest


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_sources.py TOP_DEF PARTITION_DEF CONFIG INSTANCE")
    top_def, lane_def, config, instance_name = sys.argv[1:5]
    top_text = read_def(top_def)
    lane_text = read_def(lane_def)
    top_units = units(top_text)
    lane_units = units(lane_text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", lane_text)
    if not die or int(die.group(1)) or int(die.group(2)):
        sys.exit("the partition's die must start at its origin")
    width = int(die.group(3)) / lane_units
    height = int(die.group(4)) / lane_units

    # Vertical M5 straps of the partition, which are its supply pins.
    lane_straps = {}
    for net, shapes in stripes(lane_text, "M5").items():
        for _, x1, y1, x2, y2 in shapes:
            if x1 == x2:
                lane_straps.setdefault(net, []).append((x1 / lane_units, min(y1, y2) / lane_units, max(y1, y2) / lane_units))

    # FEED POINTS OF EACH INSTANCE
    candidates = []
    for placement in placements(top_text):
        sources = feed_points(top_text, top_units, lane_straps, placement, width, height)
        for net in ("VDD", "VSS"):
            if not sources.get(net):
                sys.exit(f"{placement[0]}: no feed points for {net}")
        count = sum(len(points) for points in sources.values())
        longest = max(reach(sources[net], lane_straps[net]) for net in sources)
        candidates.append((count, -longest, placement, sources))
        instance, place_x, place_y, orient = placement
        print(f"{instance} {ORIENTATIONS[orient]} at ({place_x / top_units:.3f}, {place_y / top_units:.3f}): "
              + ", ".join(f"{net} {len(sources[net])} points, reach {reach(sources[net], lane_straps[net]):.3f} um"
                          for net in sorted(sources)))

    # The instance that feeds the partition's run is named on the command line, so that its choice rests on the
    # drops that the runs measured and not on the count or spacing of the points alone.
    chosen = [item for item in candidates if item[2][0] == instance_name]
    if not chosen:
        sys.exit(f"{instance_name} is not a placed instance of the partition")
    count, _, placement, sources = chosen[0]
    alike = all(item[3] == sources for item in candidates)
    twins = [item[2][0] for item in candidates if item[3] == sources]
    instance, place_x, place_y, orient = placement
    reason = "all instances give the same points" if alike else f"the same points as {', '.join(twins)}"
    print(f"feeding the partition's run as {instance} ({reason})")

    where = f"{ORIENTATIONS[orient]} at ({place_x / top_units:.3f}, {place_y / top_units:.3f})"
    lines = [BEGIN, f"# fed as {instance}, placed {where}: {reason}", "[power]"]
    for net in sorted(sources):
        points = sorted(sources[net])
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["M5", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    lines.append(END)

    try:
        with open(config) as handle:
            text = handle.read()
    except FileNotFoundError:
        text = ""
    block = "\n".join(lines)
    if BEGIN in text:
        text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END), lambda _: block, text, flags=re.S)
    else:
        text = (text.rstrip("\n") + "\n\n" if text.strip() else "") + block + "\n"
    with open(config, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

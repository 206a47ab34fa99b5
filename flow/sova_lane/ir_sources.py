import re
import sys

BEGIN = "# POWER SOURCES (written by flow/sova_lane/ir_sources.py from the top's and the partition's DEF)"
END = "# END OF POWER SOURCES"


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


def placement(text, instance):
    match = re.search(rf"^\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not match:
        sys.exit(f"{instance} is not placed in the top's DEF")
    x, y, orient = match.groups()
    if orient != "N":
        sys.exit(f"{instance} is placed {orient}; only R0 (N) is handled")
    return int(x), int(y)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_sources.py TOP_DEF INSTANCE PARTITION_DEF CONFIG")
    top_def, instance, lane_def, config = sys.argv[1:5]
    top_text = read_def(top_def)
    lane_text = read_def(lane_def)
    top_units = units(top_text)
    lane_units = units(lane_text)
    origin_x, origin_y = placement(top_text, instance)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", lane_text)
    lane_width = int(die.group(3)) / lane_units
    lane_height = int(die.group(4)) / lane_units

    # Horizontal M8 straps of the top over the partition, in partition microns.
    rails = {}
    for net, shapes in stripes(top_text, "M8").items():
        for width, x1, y1, x2, y2 in shapes:
            if y1 != y2:
                continue
            y = (y1 - origin_y) / top_units
            left = (min(x1, x2) - origin_x) / top_units
            right = (max(x1, x2) - origin_x) / top_units
            if 0 <= y <= lane_height and left <= 0 and right >= lane_width:
                rails.setdefault(net, []).append(y)

    # Vertical M5 straps of the partition, which are its supply pins.
    sources = {}
    for net, shapes in stripes(lane_text, "M5").items():
        for width, x1, y1, x2, y2 in shapes:
            if x1 != x2:
                continue
            x = x1 / lane_units
            bottom = min(y1, y2) / lane_units
            top = max(y1, y2) / lane_units
            for y in rails.get(net, []):
                if bottom <= y <= top:
                    sources.setdefault(net, set()).add((round(x, 3), round(y, 3)))

    for net in ("VDD", "VSS"):
        if not sources.get(net):
            sys.exit(f"no feed points for {net}")

    lines = [BEGIN, "[power]"]
    for net in sorted(sources):
        points = sorted(sources[net])
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["M5", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    lines.append(END)

    with open(config) as handle:
        text = handle.read()
    block = "\n".join(lines)
    if BEGIN in text:
        text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END), lambda _: block, text, flags=re.S)
    else:
        text = text.rstrip("\n") + "\n\n" + block + "\n"
    with open(config, "w") as handle:
        handle.write(text)
    print(" ".join(f"{net}: {len(points)} points on {len(rails.get(net, []))} M8 straps" for net, points in sorted(sources.items())))


if __name__ == "__main__":
    main()

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_files import LayoutError, box_of, read_def, read_lef  # noqa: E402

REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")           # logic is traced through these; macros stop a path
MARGIN = 1.0                            # um into a partition that still counts as beside it
HEADER = ["bus", "ports", "partition pins", "registers", "over", "layers over", "strip", "channel", "edge", "spine",
          "feedthrough ports"]
LAYER_COLUMNS = ["layers over", "strip", "channel", "edge", "spine"]


def read_plan(path):
    """Rows of the crossing table, the csv-table of the document whose header starts with 'bus'."""
    text = Path(path).read_text()
    for match in re.finditer(r"^\.\. csv-table::.*\n((?:[ \t]+:.*\n)*)\n((?:[ \t]+\S.*\n)+)", text, re.M):
        options, body = match.groups()
        header = re.search(r":header:\s*(.*)", options)
        if not header:
            continue
        names = next(csv.reader([header.group(1)], skipinitialspace=True))
        if names[0] != "bus":
            continue
        if names != HEADER:
            raise LayoutError(f"{path}: the crossing table's header is not {', '.join(HEADER)}")
        rows = [row for row in csv.reader([line.strip() for line in body.splitlines()], skipinitialspace=True) if row]
        if any(len(row) != len(HEADER) for row in rows):
            raise LayoutError(f"{path}: a crossing row does not have {len(HEADER)} fields")
        rows = [dict(zip(HEADER, row)) for row in rows]
        for row in rows:
            for column in LAYER_COLUMNS:
                words = row[column].split()
                if words != ["none"] and not (words and all(re.fullmatch(r"M\d+", word) for word in words)):
                    raise LayoutError(f"{path}: {row['bus']}: unreadable {column} '{row[column]}'")
            if row["ports"] and not row["registers"].isdigit():
                raise LayoutError(f"{path}: {row['bus']}: unreadable registers '{row['registers']}'")
        return rows
    raise LayoutError(f"{path}: no csv-table with the header {', '.join(HEADER)}")


def find_regions(top, partitions, margin):
    """Named boxes that cover the die: the two strips, the spine, each partition, and the channel and the north
    and south edge strips of each column of partitions. A box beside a partition reaches the margin into it, so
    a wire there, such as one to the partition's pins, counts as beside it. The box over a partition is its
    whole outline. Returns (regions, gaps, place): gaps are the channels and edge strips between the outlines
    alone, place gives each partition's side and row."""
    columns = {}
    for name, box in partitions.items():
        columns.setdefault((box[0], box[2]), []).append(name)
    if len(columns) != 2 or any(len(names) != 2 for names in columns.values()):
        raise LayoutError(f"the partitions do not stand in two columns of two: "
                          f"{', '.join(f'{name} at x {box[0]}' for name, box in sorted(partitions.items()))}")
    (west_left, west_right), (east_left, east_right) = sorted(columns)
    if west_right >= east_left:
        raise LayoutError("the west and east partitions overlap")
    die_x1, die_y1, die_x2, die_y2 = top.die
    inside, beside, outer, gaps, place = {}, {}, {}, {}, {}
    outer["west strip"] = (die_x1, die_y1, west_left + margin, die_y2)
    outer["spine"] = (west_right - margin, die_y1, east_left + margin, die_y2)
    outer["east strip"] = (east_right - margin, die_y1, die_x2, die_y2)
    for (left, right), names in sorted(columns.items()):
        side = "west" if left == west_left else "east"
        south, north = sorted(names, key=lambda name: partitions[name][1])
        if partitions[south][3] > partitions[north][1]:
            raise LayoutError(f"{south} and {north} overlap")
        place[south], place[north] = (side, "south"), (side, "north")
        gaps[f"{side} channel"] = (left, partitions[south][3], right, partitions[north][1])
        gaps[f"{side} north edge"] = (left, partitions[north][3], right, die_y2)
        gaps[f"{side} south edge"] = (left, die_y1, right, partitions[south][1])
        for name, (x1, y1, x2, y2) in gaps.items():
            if name.startswith(side):
                beside[name] = (x1, y1 - margin if y1 > die_y1 else y1, x2, y2 + margin if y2 < die_y2 else y2)
    for name, box in partitions.items():
        inside[f"over {name}"] = box

    # The top's cells stand in the strips and the spine alone, which the rows show.
    if not top.rows:
        raise LayoutError("no rows in the top")
    for row in top.rows:
        if not any(within(row, box) for box in outer.values()):
            raise LayoutError(f"a row at ({row[0]}, {row[1]}) lies outside the strips and the spine")
    for name, box in outer.items():
        if not any(within(row, box) for row in top.rows):
            raise LayoutError(f"no row in the {name}")
    return {**beside, **outer, **inside}, gaps, place


def within(box, other):
    return other[0] <= box[0] and box[2] <= other[2] and other[1] <= box[1] and box[3] <= other[3]


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def outside(box, allowed):
    """A point of the box (a wire's centre line, a patch or a via's place) that no allowed box holds, or None."""
    near = [other for other in allowed
            if other[0] <= box[2] and box[0] <= other[2] and other[1] <= box[3] and box[1] <= other[3]]

    def cuts(low, high, axis):
        edges = sorted({low, high} | {other[k] for other in near for k in (axis, axis + 2) if low < other[k] < high})
        return edges + [(first + second) / 2 for first, second in zip(edges, edges[1:])]

    for x in cuts(box[0], box[2], 0):
        for y in cuts(box[1], box[3], 1):
            if not any(contains(other, x, y) for other in near):
                return x, y
    return None


def tracks_taken(wires, layer, gap, tracks):
    """Tracks nearest to the east-west wires of the layer that lie between the outlines of the gap."""
    x1, y1, x2, y2 = gap
    found = set()
    for name, left, low, right, high in wires:
        if name == layer and low == high and y1 < low < y2 and left < x2 and x1 < right and tracks:
            found.add(min(tracks, key=lambda track: abs(track - low)))
    return found


class Connectivity:
    def __init__(self, design, macros):
        self.design, self.macros = design, macros
        self.net_of = {}
        for net in design.nets.values():
            for component, pin in net.pins:
                self.net_of[(component, pin)] = net.name
        unknown = {component.master for component in design.components.values() if component.master not in macros}
        self.unknown = unknown

    def direction(self, component, pin):
        if component == "PIN":
            # A port drives the net inside when it is an input.
            return {"input": "output", "output": "input"}.get(self.design.pins.get(pin), "inout")
        return self.macros[self.design.components[component].master].pins.get(pin, "inout")

    def outputs(self, component):
        master = self.macros[self.design.components[component].master]
        return [self.net_of[(component, pin)] for pin, direction in master.pins.items()
                if direction == "output" and (component, pin) in self.net_of]

    def inputs(self, component):
        master = self.macros[self.design.components[component].master]
        return [self.net_of[(component, pin)] for pin, direction in master.pins.items()
                if direction == "input" and (component, pin) in self.net_of]

    def trace(self, start, forward, partitions, limit):
        """Walk from a net through logic, counting registers, to partition pins and ports.
        Returns ({(block, pin, registers)}, {net: registers})."""
        reached, nets = set(), {}
        pending = [(start, 0)]
        while pending:
            name, count = pending.pop()
            if count > limit or nets.get(name, -1) == count:
                continue
            nets.setdefault(name, count)
            for component, pin in self.design.nets[name].pins:
                role = self.direction(component, pin)
                if forward == (role == "output"):
                    continue
                if component == "PIN":
                    reached.add(("PIN", pin, count))
                    continue
                master = self.design.components[component].master
                if component in partitions:
                    # Scan chains join the spine's registers to the partitions in shift mode only.
                    if not pin.startswith("scan_"):
                        reached.add((component, pin, count))
                elif REGISTER.match(master):
                    if forward and pin == "D":
                        pending += [(net, count + 1) for net in self.outputs(component)]
                    elif not forward and pin in ("Q", "QN"):
                        data = self.net_of.get((component, "D"))
                        if data:
                            pending.append((data, count + 1))
                elif STANDARD_CELL.search(master):
                    pending += [(net, count) for net in (self.outputs(component) if forward else self.inputs(component))]
        return reached, nets


def bits(design, pattern):
    return sorted(name for name in design.pins if fnmatch.fnmatchcase(name, pattern))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-master", default="sova_lane")
    arguments = parser.parse_args()
    failures = 0

    def result(ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {text}")

    try:
        plan = read_plan(arguments.plan)
        directions = {}
        macros, via_layers = read_lef(arguments.lef, directions=directions)
        if arguments.lane_master not in macros:
            raise LayoutError(f"no LEF of {arguments.lane_master}")
        top = read_def(arguments.top_def, via_layers=via_layers, sites=macros, strict=True)
        lane = read_def(arguments.lane_def, via_layers=via_layers, wires=False, sites=macros, strict=True)
        partitions = {name: box_of(component, macros[arguments.lane_master], top.units)
                      for name, component in top.components.items() if component.master == arguments.lane_master}
        regions, gaps, place = find_regions(top, partitions, round(MARGIN * top.units))
    except (OSError, LayoutError) as error:
        print(f"FAIL crossing check: {error}")
        return 1
    routed = any(net.wires for net in top.nets.values())
    if not routed:
        print(f"NOTE {arguments.top_def} has no signal wires; stations and feedthrough ports alone are checked")

    connectivity = Connectivity(top, macros)
    if connectivity.unknown:
        print(f"FAIL crossing check: no LEF of {', '.join(sorted(connectivity.unknown)[:3])}")
        return 1

    def um(value):
        return f"{value / top.units:.3f}"

    def region_of(x, y):
        return next((name for name, box in regions.items() if contains(box, x, y)), "outside the die")

    def where(x, y):
        name = region_of(x, y)
        return name if name.startswith(("over", "outside")) else f"in the {name}"

    def judge(nets, allowed):
        """Faults of the nets' wires and vias against {layer: [box]}, and the regions that hold their wires."""
        faults, used = [], set()
        for net in sorted(nets):
            for layer, *box in top.nets[net].wires:
                used.add(region_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                point = outside(box, allowed.get(layer, []))
                if point:
                    faults.append(f"{net} on {layer} from ({um(box[0])}, {um(box[1])}) "
                                  f"to ({um(box[2])}, {um(box[3])}) {where(*point)}")
            for via, x, y, layers in top.nets[net].vias:
                wrong = [layer for layer in layers if outside((x, y, x, y), allowed.get(layer, []))]
                if wrong:
                    faults.append(f"{net} {via} at ({um(x)}, {um(y)}) on {', '.join(wrong)} {where(x, y)}")
        return faults, sorted(used, key=lambda name: (sum(regions[name][0::2]) if name in regions else 0, name))

    all_crossing = set()
    for row in plan:
        bus, ports, pins = row["bus"], row["ports"], row["partition pins"]
        block, _, pin_pattern = pins.partition("/")
        if block not in partitions:
            result(False, f"{bus}: no partition {block} in {arguments.top_def}")
            continue
        layers = {column: set(row[column].split()) - {"none"} for column in LAYER_COLUMNS}
        crossed = row["over"]

        # ALLOWED REGIONS
        # The strip, channel and edge strip of a bus are those beside the partition that it crosses.
        crossing_allowed, problems = {}, []
        if crossed != "none":
            if crossed not in partitions:
                result(False, f"{bus}: no partition {crossed} in {arguments.top_def}")
                continue
            side, edge = place[crossed]
            named = {"layers over": f"over {crossed}", "strip": f"{side} strip", "channel": f"{side} channel",
                     "edge": f"{side} {edge} edge", "spine": "spine"}
        else:
            named = {"spine": "spine"}
            problems = [column for column in LAYER_COLUMNS if column != "spine" and layers[column]]
        if problems:
            result(False, f"{bus}: the plan gives {', '.join(problems)} layers but no crossed partition")
            continue
        for column, region in named.items():
            for layer in layers[column]:
                crossing_allowed.setdefault(layer, []).append(regions[region])
        spine_allowed = {layer: [regions["spine"]] for layer in layers["spine"]}

        # REGISTERS
        spine_nets, crossing_nets, bit_nets = set(), set(), {}
        if ports:
            expected = int(row["registers"])
            port_bits = bits(top, ports)
            if not port_bits:
                result(False, f"{bus} registers: no port matches {ports}")
                continue
            faults, targets = [], set()
            for port in port_bits:
                inward = top.pins[port] == "input"
                net = connectivity.net_of.get(("PIN", port))
                if net is None:
                    faults.append(f"{port} is not connected")
                    continue
                reached, nets = connectivity.trace(net, inward, partitions, expected + 1)
                hits = {(name, pin, count) for name, pin, count in reached if name != "PIN"}
                good = {(name, pin) for name, pin, count in hits
                        if name == block and fnmatch.fnmatchcase(pin, pin_pattern) and count == expected}
                wrong = hits - {(name, pin, expected) for name, pin in good}
                if not good:
                    faults.append(f"{port} reaches no {pins} after {expected} registers")
                if wrong:
                    name, pin, count = sorted(wrong)[0]
                    faults.append(f"{port} reaches {name}/{pin} after {count} registers")
                targets |= good
                bit_nets[port] = {name for name, count in nets.items() if count == 0}
                crossing_nets |= bit_nets[port]
                spine_nets |= {name for name, count in nets.items() if 1 <= count <= expected}
            result(not faults, f"{bus} registers: {len(port_bits)} ports reach {len(targets)} pins of {pins} "
                   f"after {expected} registers" + (f"; {len(faults)} faults: {'; '.join(faults[:3])}" if faults else ""))
        else:
            for pin in macros[arguments.lane_master].pins:
                if fnmatch.fnmatchcase(pin, pin_pattern) and (block, pin) in connectivity.net_of:
                    spine_nets.add(connectivity.net_of[(block, pin)])
        spine_nets -= crossing_nets
        all_crossing |= crossing_nets

        # ROUTE
        # Every wire and via from the port to the first register lies in a region of the bus on a layer given
        # there; the nets from that register on stay in the spine.
        if not routed:
            result(False, f"{bus} route: not checked, {arguments.top_def} is not routed")
            continue
        faults, crossing_used = judge(crossing_nets, crossing_allowed)
        spine_faults, spine_used = judge(spine_nets, spine_allowed)
        faults += spine_faults
        text = f"{bus} route: "
        if crossing_nets:
            text += f"{len(crossing_nets)} crossing nets ({', '.join(crossing_used)}) and "
        text += f"{len(spine_nets)} spine nets ({', '.join(spine_used) or 'no wires'})"
        result(not faults, text + (f"; {len(faults)} faults: {'; '.join(faults[:5])}" if faults else ""))

        # LONG LEGS
        # Where each bit runs its longest straight wire, taken against the outlines themselves.
        legs = {}
        for port, nets in sorted(bit_nets.items()):
            wires = [wire for net in nets for wire in top.nets[net].wires]
            if not wires:
                continue
            layer, x1, y1, x2, y2 = max(wires, key=lambda wire: max(wire[3] - wire[1], wire[4] - wire[2]))
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            region = next((f"over {name}" for name, box in partitions.items() if contains(box, x, y)), None)
            region = region or next((f"in the {name}" for name, box in gaps.items() if contains(box, x, y)), None)
            legs.setdefault(region or where(x, y), []).append(layer)
        figures = []
        for region, found in sorted(legs.items(), key=lambda item: -len(item[1])):
            counts = ", ".join(f"{found.count(layer)} on {layer}" for layer in sorted(set(found)))
            figures.append(f"{len(found)} {region} ({counts})")
        if figures:
            print(f"NOTE {bus} long legs: {'; '.join(figures)}")

    # TRACKS BESIDE THE PARTITIONS
    # Tracks of each east-west layer that the plan allows beside a partition, counted between the outlines.
    if routed:
        listed = sorted({layer for row in plan for column in ("channel", "edge") for layer in row[column].split()
                         if directions.get(layer) == "horizontal"})
        other_wires = [wire for name, net in top.nets.items() if name not in all_crossing for wire in net.wires]
        other_wires += top.special
        crossing_wires = [wire for name in all_crossing for wire in top.nets[name].wires]
        missing = [layer for layer in listed if ("Y", layer) not in top.tracks]
        if missing:
            result(False, f"tracks: no horizontal TRACKS of {', '.join(missing)} in {arguments.top_def}")
        listed = [layer for layer in listed if layer not in missing]
        for gap, (x1, y1, x2, y2) in gaps.items():
            figures = []
            for layer in listed:
                tracks = sorted(track for track in top.tracks[("Y", layer)] if y1 < track < y2)
                crossing = tracks_taken(crossing_wires, layer, (x1, y1, x2, y2), tracks)
                other = tracks_taken(other_wires, layer, (x1, y1, x2, y2), tracks) - crossing
                figures.append(f"{layer} {len(crossing)} of {len(tracks)} tracks taken by crossing bits, "
                               f"{len(other)} by other wiring, {len(tracks) - len(crossing) - len(other)} free")
            if figures:
                print(f"NOTE {gap} ({um(y2 - y1)} um): {'; '.join(figures)}")

    # FEEDTHROUGH PORTS
    # No path through logic alone joins an input of the partition to one of its outputs, and every port is
    # one of the plan's partition pins.
    stated = {row["feedthrough ports"] for row in plan}
    inside = Connectivity(lane, macros)
    if inside.unknown:
        result(False, f"feedthrough ports: no LEF of {', '.join(sorted(inside.unknown)[:3])}")
    else:
        paths = []
        for port, direction in sorted(lane.pins.items()):
            net = inside.net_of.get(("PIN", port))
            if direction != "input" or net is None:
                continue
            reached, _ = inside.trace(net, True, set(), 0)
            paths += [(port, pin) for name, pin, count in reached if name == "PIN" and count == 0]
        planned = [row["partition pins"].partition("/")[2] for row in plan]
        planned += ["sym_clk", "rst_n", "scan_en", "scan_in*", "scan_out*", "smp_*"]
        unplanned = [port for port in lane.pins if not any(fnmatch.fnmatchcase(port, pattern) for pattern in planned)]
        ok = not paths and not unplanned and stated == {"none"}
        text = f"feedthrough ports: {len(lane.pins)} ports of {arguments.lane_def}"
        if paths:
            text += f"; {len(paths)} input-to-output paths through logic, first {paths[0][0]} to {paths[0][1]}"
        if unplanned:
            text += f"; ports outside the plan: {', '.join(unplanned[:3])}"
        if stated != {"none"}:
            text += f"; the plan lists feedthrough ports {', '.join(sorted(stated))}, which this check does not expect"
        result(ok, text if not ok else text + ", none is a feedthrough")

    print(f"{'FAIL' if failures else 'PASS'} crossing check")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

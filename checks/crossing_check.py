import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_files import LayoutError, box_of, overlaps, read_def, read_lef  # noqa: E402

REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")           # logic is traced through these; macros stop a path
MARGIN = 1.0                            # um inside a partition's edge before a wire counts as over it
HEADER = ["bus", "ports", "partition pins", "over", "layers", "registers", "feedthrough ports"]


def read_plan(path):
    """Rows of the crossing table, the csv-table of the document whose header starts with 'bus'."""
    text = Path(path).read_text()
    for match in re.finditer(r"^\.\. csv-table::.*\n((?:[ \t]+:.*\n)*)\n((?:[ \t]+\S.*\n)+)", text, re.M):
        options, body = match.groups()
        header = re.search(r":header:\s*(.*)", options)
        if not header:
            continue
        names = next(csv.reader([header.group(1)], skipinitialspace=True))
        if names != HEADER:
            continue
        rows = [row for row in csv.reader([line.strip() for line in body.splitlines()], skipinitialspace=True) if row]
        if any(len(row) != len(HEADER) for row in rows):
            raise LayoutError(f"{path}: a crossing row does not have {len(HEADER)} fields")
        return [dict(zip(HEADER, row)) for row in rows]
    raise LayoutError(f"{path}: no csv-table with the header {', '.join(HEADER)}")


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
        macros, via_layers = read_lef(arguments.lef)
        top = read_def(arguments.top_def, via_layers=via_layers, sites=macros)
        lane = read_def(arguments.lane_def, via_layers=via_layers, wires=False, sites=macros)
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
    partitions = {name: box_of(component, macros[arguments.lane_master], top.units)
                  for name, component in top.components.items() if component.master == arguments.lane_master}
    margin = round(MARGIN * top.units)
    interiors = {name: (box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin)
                 for name, box in partitions.items()}

    def over(net, names):
        """Wire pieces and vias of the net over the interiors of the named partitions: {partition: {layer}}."""
        found = {}
        for layer, *box in top.nets[net].wires:
            for name in names:
                if overlaps(box, interiors[name]):
                    found.setdefault(name, set()).add(layer)
        for via, x, y, layers in top.nets[net].vias:
            for name in names:
                if overlaps((x, y, x + 1, y + 1), interiors[name]):
                    found.setdefault(name, set()).update(layers)
        return found

    for row in plan:
        bus, ports, pins = row["bus"], row["ports"], row["partition pins"]
        block, _, pin_pattern = pins.partition("/")
        if block not in partitions:
            result(False, f"{bus}: no partition {block} in {arguments.top_def}")
            continue
        layers = set(row["layers"].split()) - {"none"}
        crossed = set(row["over"].split()) - {"none"}

        # REGISTERS
        spine_nets, crossing_nets = set(), set()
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
                crossing_nets |= {name for name, count in nets.items() if count == 0}
                spine_nets |= {name for name, count in nets.items() if count == expected}
            result(not faults, f"{bus} registers: {len(port_bits)} ports reach {len(targets)} pins of {pins} "
                   f"after {expected} registers" + (f"; {len(faults)} faults: {'; '.join(faults[:3])}" if faults else ""))
        else:
            for pin in macros[arguments.lane_master].pins:
                if fnmatch.fnmatchcase(pin, pin_pattern) and (block, pin) in connectivity.net_of:
                    spine_nets.add(connectivity.net_of[(block, pin)])

        # LAYERS
        if not routed:
            result(False, f"{bus} layers: not checked, {arguments.top_def} is not routed")
            continue
        faults = []
        for net in sorted(crossing_nets):
            for name, used in over(net, partitions).items():
                if name not in crossed:
                    faults.append(f"{net} runs over {name}")
                elif used - layers:
                    faults.append(f"{net} uses {', '.join(sorted(used - layers))} over {name}")
        for net in sorted(spine_nets - crossing_nets):
            for name, used in over(net, partitions).items():
                faults.append(f"{net} runs over {name} on {', '.join(sorted(used))}")
        where = f"over {', '.join(sorted(crossed))} on {', '.join(sorted(layers))}" if crossed else "over no partition"
        result(not faults, f"{bus} layers: {len(crossing_nets)} crossing and {len(spine_nets - crossing_nets)} spine "
               f"nets, {where}" + (f"; {len(faults)} faults: {'; '.join(faults[:3])}" if faults else ""))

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

import re
from dataclasses import dataclass, field
from pathlib import Path

WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


class LayoutError(Exception):
    pass


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)      # pin: direction


@dataclass
class Component:
    name: str
    master: str
    x: int
    y: int
    orient: str
    placed: bool


@dataclass
class Net:
    name: str
    pins: list = field(default_factory=list)      # (component or "PIN", pin)
    wires: list = field(default_factory=list)     # (layer, x1, y1, x2, y2)
    vias: list = field(default_factory=list)      # (via, x, y)


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)      # (x1, y1, x2, y2)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)      # port: direction
    nets: dict = field(default_factory=dict)
    via_layers: dict = field(default_factory=dict)


def read_lef(paths, macros=None, via_layers=None):
    """Macro sizes and pin directions, and the metal layers of each via, from LEF files."""
    macros = {} if macros is None else macros
    via_layers = {} if via_layers is None else via_layers
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            macro = Macro(name)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                macro.width, macro.height = float(size.group(1)), float(size.group(2))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                macro.pins[pin] = direction.group(1).lower() if direction else "inout"
            macros[name] = macro
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                macros["SITE " + name] = Macro(name, float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            via_layers[name] = sorted(set(re.findall(r"\bLAYER\s+(M\d+)", body)))
    return macros, via_layers


def statements(section):
    """The statements of a DEF section, each beginning with '-' and ending with ';'."""
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path, via_layers=None, wires=True, sites=None):
    """A DEF file; sites ({"SITE name": Macro}) give the rows their height."""
    text = Path(path).read_text()
    design = Design(via_layers=dict(via_layers or {}))
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    design.units = int(units.group(1))
    design.die = tuple(int(value) for value in die.groups())

    for site, x, y, count, step_x in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M):
        if not sites or "SITE " + site not in sites:
            raise LayoutError(f"{path}: no LEF of site {site}")
        x, y, count = int(x), int(y), int(count)
        height = round(sites["SITE " + site].height * design.units)
        design.rows.append((x, y, x + count * int(step_x), y + height))

    vias = section(text, "VIAS") or ""
    for statement in statements(vias):
        name = statement.split()[0]
        layers = re.findall(r"\+\s*LAYERS\s+(M\d+)\s+\S+\s+(M\d+)", statement) or [tuple(re.findall(r"\bRECT\s+(M\d+)", statement))]
        design.via_layers[name] = sorted(set(layer for pair in layers for layer in pair))

    components = section(text, "COMPONENTS")
    if components is None:
        raise LayoutError(f"{path}: no COMPONENTS")
    for statement in statements(components):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        design.components[words[0]] = Component(words[0], words[1], int(place.group(2)) if place else 0,
                                                int(place.group(3)) if place else 0, place.group(4) if place else "N",
                                                bool(place))

    pins = section(text, "PINS")
    if pins is None:
        raise LayoutError(f"{path}: no PINS")
    for statement in statements(pins):
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        design.pins[statement.split()[0]] = direction.group(1).lower() if direction else "inout"

    nets = section(text, "NETS")
    if nets is None:
        raise LayoutError(f"{path}: no NETS")
    for statement in statements(nets):
        name = statement.split()[0]
        net = Net(name)
        head, *routing = re.split(WIRING, statement, maxsplit=1)
        routing = routing[0] if routing else ""
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            net.pins.append((component, pin))
        if wires and routing:
            read_routing(net, routing, design.via_layers)
        design.nets[name] = net
    return design




def read_routing(net, routing, via_layers):
    """Wire segments and vias of a net's regular routing."""
    for part in re.split(rf"\bNEW\b|{WIRING.pattern}", routing):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points, index, previous = [], 1, None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y)
                points.append(previous)
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:end])
                if previous:
                    net.wires.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
                index = end + 1
            elif word in ("TAPER", "VIRTUAL", "+", "SHAPE", "STYLE", "MASK", ";") or word.startswith("+"):
                index += 2 if word in ("SHAPE", "STYLE", "MASK", "TAPERRULE") else 1
            else:
                if previous:
                    layers = via_layers.get(word) or ["M" + digit for digit in re.findall(r"\d", re.sub(r"_.*", "", word))[:2]]
                    net.vias.append((word, previous[0], previous[1], tuple(layers)))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            net.wires.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def box_of(component, macro, units):
    """Placed bounding box; every orientation of these blocks keeps the width along x."""
    width, height = round(macro.width * units), round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)

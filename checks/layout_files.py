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
    tracks: dict = field(default_factory=dict)    # (axis, layer): {coordinate}
    special: list = field(default_factory=list)   # (layer, x1, y1, x2, y2) of the supply nets


def read_lef(paths, macros=None, via_layers=None, directions=None):
    """Macro sizes and pin directions, and the metal layers of each via, from LEF files. A dict passed as
    directions gets the preferred direction of each routing layer."""
    macros = {} if macros is None else macros
    via_layers = {} if via_layers is None else via_layers
    for path in paths:
        text = Path(path).read_text()
        if directions is not None:
            for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\b", body)
                if re.search(r"\bTYPE\s+ROUTING\b", body) and direction:
                    directions[name] = direction.group(1).lower()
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


def counted(path, text, name):
    """The statements of a section, which must be exactly as many as its header says."""
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        return None
    chunks = [chunk.strip() for chunk in re.split(r";\s*\n", match.group(2))]
    chunks = [chunk for chunk in chunks if chunk]
    stray = [chunk for chunk in chunks if not chunk.startswith("-")]
    if stray:
        raise LayoutError(f"{path}: unreadable line in {name}: {stray[0].splitlines()[0][:60]}")
    if len(chunks) != int(match.group(1)):
        raise LayoutError(f"{path}: {name} declares {match.group(1)} statements and holds {len(chunks)}")
    return [chunk[1:].strip() for chunk in chunks]


def read_def(path, via_layers=None, wires=True, sites=None, strict=False):
    """A DEF file; sites ({"SITE name": Macro}) give the rows their height. A strict read fails on a section
    whose statement count is off, on a line outside any statement and on a routing word it does not know."""
    text = Path(path).read_text()
    design = Design(via_layers=dict(via_layers or {}))
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    design.units = int(units.group(1))
    design.die = tuple(int(value) for value in die.groups())

    def read(name):
        if strict:
            return counted(path, text, name)
        body = section(text, name)
        return None if body is None else list(statements(body))

    for site, x, y, count, step_x in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M):
        if not sites or "SITE " + site not in sites:
            raise LayoutError(f"{path}: no LEF of site {site}")
        x, y, count = int(x), int(y), int(count)
        height = round(sites["SITE " + site].height * design.units)
        design.rows.append((x, y, x + count * int(step_x), y + height))

    for line in re.findall(r"^TRACKS\b.*$", text, re.M):
        match = re.fullmatch(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+"
                             r"(?:MASK\s+\d+\s+(?:SAMEMASK\s+)?)?LAYER\s+([\w\s]+?)\s*;\s*", line)
        if not match:
            raise LayoutError(f"{path}: unreadable line: {line[:60]}")
        axis, first, count, step, layers = match.groups()
        for layer in layers.split():
            design.tracks.setdefault((axis, layer), set()).update(
                int(first) + index * int(step) for index in range(int(count)))

    for statement in read("VIAS") or []:
        name = statement.split()[0]
        layers = re.findall(r"\+\s*LAYERS\s+(M\d+)\s+\S+\s+(M\d+)", statement) or [tuple(re.findall(r"\bRECT\s+(M\d+)", statement))]
        design.via_layers[name] = sorted(set(layer for pair in layers for layer in pair))

    components = read("COMPONENTS")
    if components is None:
        raise LayoutError(f"{path}: no COMPONENTS")
    for statement in components:
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        design.components[words[0]] = Component(words[0], words[1], int(place.group(2)) if place else 0,
                                                int(place.group(3)) if place else 0, place.group(4) if place else "N",
                                                bool(place))

    pins = read("PINS")
    if pins is None:
        raise LayoutError(f"{path}: no PINS")
    for statement in pins:
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        design.pins[statement.split()[0]] = direction.group(1).lower() if direction else "inout"

    nets = read("NETS")
    if nets is None:
        raise LayoutError(f"{path}: no NETS")
    for statement in nets:
        name = statement.split()[0]
        net = Net(name)
        head, *routing = re.split(WIRING, statement, maxsplit=1)
        routing = routing[0] if routing else ""
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            net.pins.append((component, pin))
        if wires and routing:
            read_routing(net, routing, design.via_layers, strict=strict)
        design.nets[name] = net

    # Supply wiring, kept only as shapes that take tracks.
    if wires:
        for statement in read("SPECIALNETS") or []:
            head, *routing = re.split(WIRING, statement, maxsplit=1)
            if routing:
                supply = Net(head.split()[0])
                read_routing(supply, routing[0], design.via_layers, strict=strict, special=True)
                design.special += supply.wires
    return design


NET_PROPERTIES = {"USE", "WEIGHT", "SOURCE", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY",
                  "ORIGINAL", "PROPERTY", "SHIELDNET", "VOLTAGE"}


def read_routing(net, routing, via_layers, strict=False, special=False):
    """Wire segments and vias of a net's routing. A supply net's wires carry a width after the layer."""
    def unreadable(word):
        if strict:
            raise LayoutError(f"net {net.name}: unreadable routing at '{word}'")

    for part in re.split(rf"\bNEW\b|{WIRING.pattern}", routing):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        if not re.fullmatch(r"M\d+", layer):
            unreadable(layer)
            continue
        points, index, previous = [], 2 if special else 1, None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index) if ")" in words[index:] else len(words)
                values = words[index + 1:end]
                if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                    unreadable(" ".join(values) or "(")
                    break
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y)
                points.append(previous)
                index = end + 1
            elif word == "RECT":
                values = words[index + 2:index + 6]
                if previous is None or words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"] \
                        or not all(re.fullmatch(r"-?\d+", value) for value in values):
                    unreadable(word)
                    break
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                net.wires.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
                index += 7
            elif word == "+" and index + 1 < len(words) and words[index + 1] in NET_PROPERTIES:
                break
            elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word in ("TAPER", "VIRTUAL", ";"):
                index += 1
            elif word == "DO" and special:
                index += 7
            elif via_layers.get(word) and previous:
                net.vias.append((word, previous[0], previous[1], tuple(via_layers[word])))
                index += 1
            else:
                unreadable(word)
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            net.wires.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def box_of(component, macro, units):
    """Placed bounding box; every orientation of these blocks keeps the width along x."""
    width, height = round(macro.width * units), round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)

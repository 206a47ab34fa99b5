import re

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


class LibertyError(Exception):
    pass


def groups(text, keyword):
    """Yield (argument, body) of every group `keyword (argument) { ... }` at the top of text."""
    pattern = re.compile(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth, index = 1, match.end()
        while depth:
            if index >= len(text):
                raise LibertyError(f"unbalanced group {keyword} ({match.group(1)})")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1).strip(), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def without_groups(body):
    """The body with its nested groups removed, so that attributes of the group itself can be read."""
    result, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def verilog_expression(function, names):
    """Translate a Liberty Boolean function into a Verilog expression over the given names."""
    tokens = []
    for name, constant, other in TOKEN.findall(function):
        if name:
            tokens.append(("name", names.get(name, name)))
        elif constant:
            tokens.append(("name", f"1'b{constant}"))
        elif other.strip():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            term = f"~{primary()}"
        elif kind == "op" and value == "(":
            term = f"({either()})"
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced function {function!r}")
        elif kind == "name":
            term = value
        else:
            raise LibertyError(f"cannot read function {function!r}")
        while peek() == ("op", "'"):
            take()
            term = f"~{term}"
        return term

    def exclusive():
        term = primary()
        while peek() == ("op", "^"):
            take()
            term = f"{term} ^ {primary()}"
        return term

    def both():
        term = exclusive()
        while peek()[0] == "name" or peek() in (("op", "*"), ("op", "&"), ("op", "!"), ("op", "(")):
            if peek() in (("op", "*"), ("op", "&")):
                take()
            term = f"{term} & {exclusive()}"
        return term

    def either():
        term = both()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            term = f"{term} | {both()}"
        return term

    expression = either()
    if position != len(tokens):
        raise LibertyError(f"cannot read function {function!r}")
    return expression


def read_cells(paths):
    """{cell: text of its Liberty group} over the files, the first file winning."""
    cells = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        # Tables are most of the text and carry nothing a model needs.
        text = re.sub(r"\b(values|index_\d)\s*\([^;]*;", "", text)
        text = re.sub(r"\\\n", " ", text)
        for library, body in groups(text, "library"):
            for name, cell in groups(body, "cell"):
                cells.setdefault(name, cell)
    return cells


def cell_model(name, body):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        own = without_groups(pin_body)
        if attribute(own, "direction") != "internal":
            pins.append((pin, attribute(own, "direction"), attribute(own, "function")))
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        if direction not in ("input", "output"):
            raise LibertyError(f"{name}/{pin}: direction {direction}")
        lines.append(f"  {direction} {pin};")

    own = without_groups(body)
    states = {}
    if attribute(own, "clock_gating_integrated_cell"):
        # Latch-based gate: the enables are taken while the clock is low.
        inputs = [pin for pin, direction, _ in pins if direction == "input" and pin != "CLK"]
        lines += ["  reg IQ;", f"  always @(CLK or {' or '.join(inputs)})",
                  f"    if (!CLK) IQ <= {' | '.join(inputs)};"]
        states = {"IQ": "IQ"}
    for kind in ("ff", "latch"):
        for variables, group in groups(body, kind):
            state, complement = [word.strip() for word in variables.split(",")]
            lines.append(f"  reg {state};")
            if kind == "ff":
                clock = verilog_expression(attribute(group, "clocked_on"), {})
                if not re.fullmatch(r"\w+", clock) or attribute(group, "clear") or attribute(group, "preset"):
                    raise LibertyError(f"{name}: flop form not modelled")
                lines += [f"  always @(posedge {clock})",
                          f"    {state} <= {verilog_expression(attribute(group, 'next_state'), {})};"]
            else:
                enable = verilog_expression(attribute(group, "enable"), {})
                data = verilog_expression(attribute(group, "data_in"), {})
                lines += ["  always @*", f"    if ({enable}) {state} <= {data};"]
            states.update({state: state, complement: f"(~{state})"})
    if "statetable" in body and not states:
        raise LibertyError(f"{name}: state table not modelled")

    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                if "clock_gating_integrated_cell" in own:
                    function = "CLK & IQ"
                else:
                    raise LibertyError(f"{name}/{pin}: output without function")
            lines.append(f"  assign {pin} = {verilog_expression(function, states)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cells, needed, output, empty=()):
    """Write models of the needed cells. Cells in empty have no Liberty view and no connections in the netlist."""
    missing = sorted(set(needed) - cells.keys() - set(empty))
    if missing:
        raise LibertyError(f"no Liberty view of {', '.join(missing[:5])}")
    with open(output, "w") as stream:
        stream.write("// Written by checks/liberty_models.py from the kit's Liberty files.\n`timescale 1ns/1ps\n")
        for name in sorted(needed):
            if name in cells:
                stream.write(cell_model(name, cells[name]) + "\n\n")
            else:
                stream.write(f"module {name} ();\nendmodule\n\n")

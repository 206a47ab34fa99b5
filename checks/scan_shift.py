import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from liberty_models import LibertyError, attribute, groups, read_cells, without_groups, write_models  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TRAILING_BITS = 64                      # pattern bits checked after the chain is full


class NetlistError(Exception):
    pass


def read_netlist(path, top):
    """Ports, and instances as {name: (cell, {pin: [nets]})}, of one module of a gate-level netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise NetlistError(f"{path}: no module {top}")
    body = module.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.replace(" ", "").split(","):
            ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 0)
    if re.search(r"^\s*assign\b", body, re.M):
        raise NetlistError(f"{path}: assign statements are not read")
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", connections):
            nets = nets.strip("{} \n")
            pins[pin] = [net.strip() for net in nets.split(",")] if nets else []
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


def trace_chains(ports, instances, output_pins, blocks=None):
    """Each chain from scan_in[i] to scan_out[i]: its scan flops and whether the output is inverted. A chain enters
    an instance of a block at its scan_in[j] and goes on from its scan_out[j], through the block's chain j."""
    blocks = blocks or {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in output_pins.get(cell, ()):
                for position, net in enumerate(nets):
                    loads.setdefault(net, []).append((name, pin, position))
    width = ports.get("scan_in", (None, 0))[1]
    if not width or ports.get("scan_out", (None, 0))[1] != width:
        raise NetlistError("scan_in and scan_out are missing or differ in width")
    chains = []
    for chain in range(width):
        net, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        flops, inverted, seen = [], False, set()
        while net != end:
            if net in seen:
                raise NetlistError(f"chain {chain} loops at {net}")
            seen.add(net)
            steps = []
            for name, pin, position in loads.get(net, []):
                cell, pins = instances[name]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    steps.append((pins["QN"][0], [name], True))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    if reaches_chain(instances, loads, pins["Y"][0], end, blocks):
                        steps.append((pins["Y"][0], [], bool(INVERTER.match(cell))))
                elif pin == "scan_in" and cell in blocks:
                    steps.append(block_step(name, pins, position, blocks[cell]))
            if len(steps) != 1:
                raise NetlistError(f"chain {chain} has {len(steps)} ways on from {net}")
            net, passed, inverts = steps[0]
            flops += passed
            inverted ^= inverts
        chains.append((flops, inverted))
    return chains


def block_step(name, pins, position, block_chains):
    """The step through a block instance entered at one bit of its scan_in: {next net, flops, inverts}."""
    inputs, outputs = pins.get("scan_in", []), pins.get("scan_out", [])
    count = len(block_chains)
    if len(inputs) != count or len(outputs) != count:
        raise NetlistError(f"{name} connects {len(inputs)} scan inputs and {len(outputs)} scan outputs, "
                           f"its netlist has {count} chains")
    # A bus connection lists the most significant bit first, so position p is bit count - 1 - p on both buses.
    flops, inverted = block_chains[count - 1 - position]
    return outputs[position], [f"{name}/{flop}" for flop in flops], inverted


def reaches_chain(instances, loads, net, end, blocks, depth=0):
    """The net leads, through buffers and inverters only, to a scan input or to the chain's output."""
    if net == end:
        return True
    if depth > 32:
        return False
    for name, pin, _ in loads.get(net, []):
        cell, pins = instances[name]
        if (pin == "SI" and SCAN_FLOP.match(cell)) or (pin == "scan_in" and cell in blocks):
            return True
        if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
            if reaches_chain(instances, loads, pins["Y"][0], end, blocks, depth + 1):
                return True
    return False


def output_pins_of(cells):
    """{cell: output pins} from the Liberty text of the cells."""
    found = {}
    for name, body in cells.items():
        found[name] = {pin for pin, pin_body in groups(body, "pin") if attribute(without_groups(pin_body), "direction") == "output"}
    return found


def bench(top, ports, chains, seed):
    """A bench that shifts a random pattern through every chain with scan_en high and checks it at scan_out."""
    generator = random.Random(seed)
    width = len(chains)
    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + TRAILING_BITS
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    clocks = [name for name in ("sym_clk", "fab_clk") if name in ports]
    for name in clocks:
        lines.append(f"  reg {name} = 1'b0;")
    lines.append("  reg scan_en = 1'b1;")
    # The first rising edge comes before the first bit, so the chains start on an unknown bit.
    lines.append(f"  reg [{width - 1}:0] scan_in = 'x;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name in clocks or name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({max(size, 1)}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  // scan shift at 100 MHz")
    for name in clocks:
        lines.append(f"  always #5 {name} = ~{name};")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{width - 1}];")
    lines.append(f"  integer length [0:{width - 1}];")
    lines.append(f"  reg invert [0:{width - 1}];")
    lines.append(f"  integer errors [0:{width - 1}];")
    lines.append(f"  integer first [0:{width - 1}];")
    lines.append("  integer cycle, chain, expected;")
    lines.append("  initial begin")
    for chain, (flops, inverted) in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits};")
        lines.append(f"    length[{chain}] = {len(flops)};")
        lines.append(f"    invert[{chain}] = 1'b{int(inverted)};")
        lines.append(f"    errors[{chain}] = 0;")
        lines.append(f"    first[{chain}] = -1;")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      // drive on the falling edge, look at the output before the next shift",
        f"      @(negedge {clocks[0]});",
        f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "        if (cycle == length[chain] - 1 && scan_out[chain] !== 1'bx) begin",
        "          errors[chain] = errors[chain] + 1;",
        "          if (first[chain] < 0) first[chain] = cycle;",
        "        end",
        "        if (cycle >= length[chain] && cycle < length[chain] + " + str(TRAILING_BITS) + ") begin",
        "          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];",
        "          if (scan_out[chain] !== expected[0]) begin",
        "            errors[chain] = errors[chain] + 1;",
        "            if (first[chain] < 0) first[chain] = cycle;",
        "          end",
        "        end",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        f"    for (chain = 0; chain < {width}; chain = chain + 1)",
        "      if (errors[chain] == 0)",
        f"        $display(\"PASS chain %0d: %0d flops, %0d bits out after %0d shifts\", chain, length[chain], "
        f"{TRAILING_BITS}, length[chain]);",
        "      else",
        "        $display(\"FAIL chain %0d: %0d flops, %0d wrong bits, first at shift %0d\", chain, length[chain], "
        "errors[chain], first[chain]);",
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sim.log").unlink(missing_ok=True)
    cells = read_cells(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    used = {cell for cell, _ in instances.values()}
    empty = {cell for cell, pins in instances.values() if cell not in cells and not any(pins.values())}

    # Blocks simulated from their own netlists, whose chains the top's chains pass through
    blocks, block_outputs, block_flops = {}, {}, {}
    for block in arguments.block:
        block_ports, block_instances = read_netlist(arguments.block_netlist, block)
        block_used = {cell for cell, _ in block_instances.values()}
        block_cells = output_pins_of({name: cells[name] for name in block_used if name in cells})
        blocks[block] = trace_chains(block_ports, block_instances, block_cells)
        block_outputs[block] = {name for name, (direction, _) in block_ports.items() if direction == "output"}
        block_flops[block] = sum(1 for cell, _ in block_instances.values() if SCAN_FLOP.match(cell))
        for chain, (flops, inverted) in enumerate(blocks[block]):
            print(f"{block} chain {chain}: {len(flops)} flops, {'inverted' if inverted else 'upright'} at scan_out")
        used |= block_used
        empty |= {cell for cell, pins in block_instances.values() if cell not in cells and not any(pins.values())}

    output_pins = output_pins_of({name: cells[name] for name in used if name in cells}) | block_outputs
    chains = trace_chains(ports, instances, output_pins, blocks)
    scan_flops = sum(1 if SCAN_FLOP.match(cell) else block_flops.get(cell, 0) for cell, _ in instances.values())
    stitched = sum(len(flops) for flops, _ in chains)
    for chain, (flops, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops, {'inverted' if inverted else 'upright'} at scan_out")
    if stitched != scan_flops:
        raise NetlistError(f"{stitched} of {scan_flops} scan flops are on the chains")

    models = [name for name in used if name not in blocks and name not in arguments.model_cells]
    write_models(cells, models, out / "cells.v", empty)
    (out / "scan_shift_tb.sv").write_text(bench(arguments.top, ports, chains, arguments.seed))
    netlists = [arguments.block_netlist] if blocks else []
    files = [str(out / "cells.v"), *arguments.model, *netlists, arguments.netlist, str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "chains.txt").write_text("".join(f"{len(flops)} {int(inverted)}\n" for flops, inverted in chains))
    print(f"{stitched} scan flops on {len(chains)} chains")


def judge(arguments):
    out = Path(arguments.out)
    chains = (out / "chains.txt").read_text().split("\n")[:-1]
    log = Path(arguments.log).read_text() if Path(arguments.log).exists() else ""
    failures = 0
    for chain in range(len(chains)):
        line = re.search(rf"^(PASS|FAIL) chain {chain}:.*$", log, re.M)
        if line:
            print(f"{line.group(0)} ({arguments.name})")
            failures += line.group(1) != "PASS"
        else:
            print(f"FAIL chain {chain} ({arguments.name}): no result in {arguments.log}")
            failures += 1
    if "SCAN SHIFT DONE" not in log:
        print(f"FAIL {arguments.name}: the simulation did not finish")
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'} scan shift {arguments.name}: {len(chains)} chains")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--liberty", nargs="+", required=True)
    setup.add_argument("--model", nargs="*", default=[], help="models of macros and hand-written cells")
    setup.add_argument("--model-cells", nargs="*", default=[], help="cells that those models define")
    setup.add_argument("--block", nargs="*", default=[], help="blocks whose own chains the top's chains pass through")
    setup.add_argument("--block-netlist", help="netlist that defines those blocks")
    setup.add_argument("--seed", type=int, default=1)
    result = commands.add_parser("judge")
    result.add_argument("--out", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--name", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if arguments.block and not arguments.block_netlist:
            parser.error("--block needs --block-netlist")
        try:
            prepare(arguments)
        except (NetlistError, LibertyError, OSError) as error:
            print(f"FAIL scan shift {arguments.top}: {error}")
            return 1
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())

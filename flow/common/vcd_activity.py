import argparse
import re
import sys

# A synthesized register bit keeps its RTL name and bit, followed by the suffix of its mapped cell type
# (u_bmu.metric[3]$_SDFF_PP0_).
REGISTER_NAME = re.compile(r'^(?P<path>.*?)(?:\[(?P<bit>\d+)\])?\$_\w+_$')
INSTANCE = re.compile(r'^\s*(?P<cell>[A-Za-z]\w*)\s+(?P<name>\\\S+|\w+)\s*\(')
INPUT = re.compile(r'^\s*input\s+(?:\[(?P<msb>\d+):(?P<lsb>\d+)\]\s+)?(?P<name>\\\S+|\w+)\s*;')
TIME_UNITS_NS = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}


def parse_arguments():
    parser = argparse.ArgumentParser(description="toggle rate and duty of a partition's registers, kept cells and inputs")
    parser.add_argument('--vcd', required=True)
    parser.add_argument('--scope', required=True, help='the partition instance in the dump, dot-separated')
    parser.add_argument('--netlist', required=True, help='partition netlist whose names the commands use')
    parser.add_argument('--module', required=True)
    parser.add_argument('--flop', default=r'^(SDFH|DFFHQN)x\d+_', help='flip-flop cells, each holding its RTL bit uninverted')
    parser.add_argument('--output-pin', default='QN', help='inverted output of the flip-flops')
    parser.add_argument('--data-pin', default='D', help='data input of the flip-flops')
    parser.add_argument('--cell-output', action='append', default=[], metavar='CELL/PIN',
                        help='output of a cell that the RTL instantiates, driven in the dump by its model')
    parser.add_argument('--skip-port', action='append', default=[], help='input left to the constraints')
    parser.add_argument('--reset', default='rst_n', help='input whose last rising edge opens the window')
    parser.add_argument('--from-ns', type=float, help='window start, in place of the last reset release')
    parser.add_argument('--out', required=True)
    return parser.parse_args()


# NETLIST
def read_netlist(path, module, flop_pattern, kept_cells):
    flop = re.compile(flop_pattern)
    registers = []
    kept = []
    inputs = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r'^\s*module\s+' + re.escape(module) + r'\b', line) is not None
                continue
            if re.match(r'^\s*endmodule\b', line):
                break
            match = INPUT.match(line)
            if match:
                name = match['name'].lstrip('\\')
                if match['msb'] is None:
                    inputs.append((name, None))
                else:
                    low, high = sorted((int(match['msb']), int(match['lsb'])))
                    inputs.extend((name, bit) for bit in range(low, high + 1))
                continue
            match = INSTANCE.match(line)
            if not match:
                continue
            name = match['name'].lstrip('\\')
            if flop.search(match['cell']):
                registers.append(name)
            elif match['cell'] in kept_cells:
                kept.append((name, match['cell']))
    if not inside:
        sys.exit(f'module {module} not found in {path}')
    return registers, kept, inputs


# VALUE DUMP
def read_header(handle, scope):
    """Signals below the scope as {(path, name): (code, msb, lsb, vector)}, and the dump's time unit in ns."""
    wanted = scope.split('.')
    stack = []
    signals = {}
    unit_ns = None
    text = ''
    for line in handle:
        text += line
        if '$end' not in line:
            continue
        words = text.split()
        text = ''
        if words[0] == '$timescale':
            match = re.match(r'(\d+)\s*([munpf]?s)$', ''.join(words[1:-1]))
            unit_ns = int(match[1]) * TIME_UNITS_NS[match[2]]
        elif words[0] == '$scope':
            stack.append(words[2])
        elif words[0] == '$upscope':
            stack.pop()
        elif words[0] == '$var' and stack[:len(wanted)] == wanted:
            msb = lsb = 0
            match = re.match(r'\[(\d+)(?::(\d+))?\]$', words[5]) if len(words) > 6 else None
            if match:
                msb = int(match[1])
                lsb = int(match[2]) if match[2] else msb
            signals.setdefault(('.'.join(stack[len(wanted):]), words[4]), (words[3], msb, lsb, match is not None))
        elif words[0] == '$enddefinitions':
            break
    if unit_ns is None:
        sys.exit('the dump gives no time scale')
    return signals, unit_ns


class Trace:
    """Toggles between known values, time high and time known of each bit of one signal, inside the window."""

    def __init__(self, width, start):
        self.start = start
        self.width = width
        self.value = 'x' * width
        self.changed = [0] * width
        self.known = [''] * width
        self.high = [0] * width
        self.defined = [0] * width
        self.toggles = [0] * width

    def close(self, position, time):
        begin = max(self.changed[position], self.start)
        if time > begin:
            old = self.value[position]
            if old == '1':
                self.high[position] += time - begin
            if old in '01':
                self.defined[position] += time - begin
        self.changed[position] = time

    def update(self, value, time):
        if len(value) < self.width:
            fill = value[0] if value[0] in 'xz' else '0'
            value = fill * (self.width - len(value)) + value
        value = value[-self.width:]
        for position, (old, new) in enumerate(zip(self.value, value)):
            if old == new:
                continue
            self.close(position, time)
            if new in '01':
                if time > self.start and self.known[position] and self.known[position] != new:
                    self.toggles[position] += 1
                self.known[position] = new
        self.value = value

    def finish(self, time):
        for position in range(self.width):
            self.close(position, time)


def read_changes(path, scope, traces, reset_code):
    """Feeds every value change to its trace; returns the last time and the rising edges of the reset."""
    rises = []
    time = 0
    with open(path) as handle:
        read_header(handle, scope)
        for line in handle:
            line = line.strip()
            if not line or line[0] == '$':
                continue
            if line[0] == '#':
                time = int(line[1:])
                continue
            if line[0] in 'bBrR':
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            value = value.lower()
            if code == reset_code and value == '1':
                rises.append(time)
            trace = traces.get(code)
            if trace:
                trace.update(value, time)
    return time, rises


def main():
    arguments = parse_arguments()
    cell_outputs = {}
    for item in arguments.cell_output:
        cell, _, pin = item.partition('/')
        cell_outputs.setdefault(cell, []).append(pin)
    registers, kept, inputs = read_netlist(arguments.netlist, arguments.module, arguments.flop, cell_outputs)
    with open(arguments.vcd) as handle:
        signals, unit_ns = read_header(handle, arguments.scope)
    if not signals:
        sys.exit(f'no signal below {arguments.scope} in {arguments.vcd}')

    # MAPPING
    # Each bit that gets an activity: kind, timer name, (signal code, position in the dumped value, width), inverted.
    def position(path, name, bit):
        entry = signals.get((path, name))
        if entry is None:
            return None
        code, msb, lsb, _ = entry
        bit = lsb if bit is None else bit
        if not min(msb, lsb) <= bit <= max(msb, lsb):
            return None
        return code, abs(msb - bit), abs(msb - lsb) + 1

    bits = []
    unmatched = []
    for instance in registers:
        match = REGISTER_NAME.match(instance)
        found = None
        if match:
            path, _, name = match['path'].rpartition('.')
            found = position(path, name, int(match['bit']) if match['bit'] else None)
        if found:
            # Without glitches the data input takes each next state once, so it has the register's own rate and duty.
            bits.append(('register', f'{instance}/{arguments.output_pin}', found, True))
            bits.append(('data', f'{instance}/{arguments.data_pin}', found, False))
        else:
            unmatched.append(instance)

    # A cell that the RTL instantiates keeps its instance path, which is its scope in the dump.
    for instance, cell in kept:
        for pin in cell_outputs[cell]:
            entry = signals.get((instance, pin))
            if entry is None:
                unmatched.append(f'{instance}/{pin}')
                continue
            _, msb, lsb, vector = entry
            if not vector:
                bits.append(('cell', f'{instance}/{pin}', position(instance, pin, None), False))
                continue
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits.append(('cell', f'{instance}/{pin}[{bit}]', position(instance, pin, bit), False))

    skipped = set(arguments.skip_port)
    for name, bit in inputs:
        if name in skipped:
            continue
        found = position('', name, bit)
        port = name if bit is None else f'{name}[{bit}]'
        if found:
            bits.append(('port', port, found, False))
        else:
            unmatched.append(port)

    # WINDOW
    reset = signals.get(('', arguments.reset))
    if reset is None:
        sys.exit(f'no input {arguments.reset} below {arguments.scope}')
    end, rises = read_changes(arguments.vcd, arguments.scope, {}, reset[0])
    if arguments.from_ns is not None:
        start = round(arguments.from_ns / unit_ns)
    elif rises:
        start = rises[-1]
    else:
        sys.exit(f'{arguments.reset} is never released')
    if end <= start:
        sys.exit(f'empty window from {start * unit_ns} to {end * unit_ns} ns')

    # ACTIVITY
    traces = {}
    for _, _, (code, _, width), _ in bits:
        traces.setdefault(code, Trace(width, start))
    read_changes(arguments.vcd, arguments.scope, traces, reset[0])
    for trace in traces.values():
        trace.finish(end)

    window_ns = (end - start) * unit_ns
    lines = []
    partly_unknown = []
    never_known = []
    for kind, name, (code, index, _), inverted in bits:
        trace = traces[code]
        defined = trace.defined[index]
        if defined == 0:
            never_known.append(name)
            continue
        if defined < end - start and kind != 'data':
            partly_unknown.append(name)
        duty = trace.high[index] / defined
        if inverted:
            duty = 1.0 - duty
        rate = trace.toggles[index] / window_ns
        quoted = re.sub(r'([\[\]])', r'\\\1', name)
        objects = f'-input_ports [get_ports {{{quoted}}}]' if kind == 'port' else f'-pins [get_pins {{{quoted}}}]'
        lines.append(f'set_power_activity {objects} -density [expr {{{rate:.6f} / $activity_ns}}] -duty {duty:.4f}')

    with open(arguments.out, 'w') as handle:
        handle.write(f'# Generated by flow/common/vcd_activity.py from {arguments.vcd} ({arguments.scope}), over\n')
        handle.write(f'# {start * unit_ns:.3f} to {end * unit_ns:.3f} ns. Rates are per ns: the reader sets activity_ns\n')
        handle.write('# to one nanosecond in its own time unit.\n')
        handle.write('\n'.join(lines) + '\n')

    counts = {kind: sum(1 for entry in bits if entry[0] == kind) for kind in ('register', 'data', 'cell', 'port')}
    print(f'window {start * unit_ns:.3f} to {end * unit_ns:.3f} ns, {window_ns:.3f} ns')
    print(f'registers matched {counts["register"]} of {len(registers)}, with their data inputs {counts["data"]}')
    cells = ', '.join(f'{sum(1 for _, cell in kept if cell == name)} {name}' for name in cell_outputs)
    print(f'outputs of kept cells {counts["cell"]} ({cells or "none"})')
    print(f'input ports {counts["port"]}, left to the constraints: {" ".join(sorted(skipped)) or "none"}')
    print(f'bits unknown for part of the window {len(partly_unknown)}, for all of it {len(never_known)}')
    for name in unmatched:
        print(f'unmatched {name}')
    for name in never_known:
        print(f'never known {name}')
    print(f'wrote {len(lines)} activities to {arguments.out}')
    if unmatched or never_known:
        sys.exit(1)


if __name__ == '__main__':
    main()

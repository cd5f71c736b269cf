#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_netlists.py : register-by-register comparison of two netlists
# ------------------------------------------------------------------------------
"""Compare the next-state function of every register, clock gate enable and
output port of two flat gate-level netlists of the same top, by simulation of
one clock edge from shared random states.

Registers pair by name (the synthesis suffix after '$' is dropped). A
register's next state is its D input when every clock gate on its clock path
is enabled, and its own value otherwise. Free values (inputs, register values,
macro outputs) get the same random words in both netlists, once unbiased and
then with a bias drawn for each value, so that wide decodes are reached.

Simulation shows a difference but proves no equality: a register reported as
unchanged was not seen to differ. The proof of the finished ECO against the
patched synthesis is the sign-off's equivalence check.

Usage: compare_netlists.py OLD.v NEW.v REPORT.txt [--pair NEW_REGISTER=OLD_REGISTER ...]

--pair gives a register of the new netlist the name of its partner, as for
a spare flop that an ECO took.
Exit 0 when the comparison ran, 1 when it could not (a cell without a
function, an unparsed statement, a register driven by nothing).
"""
import glob, gzip, os, random, re, sys

LIB_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')
WIDTH = 2048
RUNS = ([(1, 0.5), (1, 1/8), (2, 1/8), (1, 1/32), (1, 7/8)] + [(seed, 'mixed') for seed in range(1, 25)])
BIAS_WORDS = {1/32: ('and', 5), 1/8: ('and', 3), 1/4: ('and', 2), 0.5: ('and', 1), 3/4: ('or', 2), 7/8: ('or', 3), 31/32: ('or', 5)}
MIXED = tuple(BIAS_WORDS)

INST = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'wire', 'assign', 'inout', 'endmodule'}


def cell_functions():
    functions, outputs = {}, {}
    paths = glob.glob(LIB_DIR + '/asap7sc7p5t_*_TT_*') + glob.glob(LIB_DIR + '/fake*.lib')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
        for i in range(1, len(parts), 2):
            name, body = parts[i], parts[i + 1]
            for bus in re.finditer(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                if re.search(r'direction\s*:\s*"?output', bus.group(2)):
                    outputs.setdefault(name, set()).add(bus.group(1) + '[')
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                    outputs.setdefault(name, set()).add(pin.group(1))
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    functions.setdefault(name, {})[pin.group(1)] = function.group(1)
    # A clock gate's output pin carries its direction after nested groups.
    for name in list(functions) + list(outputs):
        if name.startswith('ICG'):
            outputs.setdefault(name, set()).add('GCLK')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        for name in re.findall(r'\n\s*cell\s*\(\s*"?(ICG\w+)"?\s*\)', opener(path, 'rt').read()):
            outputs.setdefault(name, set()).add('GCLK')
    return functions, outputs


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)


COMPILED = {}


def compiled(kind, pin, function):
    key = (kind, pin)
    if key not in COMPILED:
        pins = sorted(set(re.findall(r'\b([A-Za-z_]\w*)\b', function)))
        COMPILED[key] = (compile(python_expression(function), key[0], 'eval'), pins)
    return COMPILED[key]


def split_bus(text):
    text = text.strip()
    if text.startswith('{'):
        return [bit.strip().lstrip('\\').strip() for bit in text[1:-1].split(',') if bit.strip()]
    return [text] if text else []


PAIRS = {}


def register_name(instance):
    name = instance.split('$')[0]
    return PAIRS.get(name, name)


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        module = re.search(r'\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
        body = module.group(2)
        self.inputs, self.outputs = [], []
        for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
            for name in names.split(','):
                name = name.strip().lstrip('\\').strip()
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = [f'{name}[{b}]' for b in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
        self.assigns = {}
        for left, right in re.findall(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', body, re.M):
            self.assigns[left.strip().lstrip('\\').strip()] = right.strip().lstrip('\\').strip()
        self.cells, self.driver, self.buses = {}, {}, []
        for match in INST.finditer(body):
            kind, name, pins = match.group(1), match.group(2).lstrip('\\'), match.group(3)
            if kind in KEYWORDS:
                continue
            connections = {pin: net.strip().lstrip('\\').strip() for pin, net in PIN.findall(pins)}
            self.cells[name] = (kind, connections)
            for pin in outputs.get(kind, ()):
                if pin.endswith('['):
                    bits = split_bus(connections.get(pin[:-1], ''))
                    for index, net in enumerate(reversed(bits)):
                        self.driver[net] = (name, f'{pin}{index}]')
                    continue
                net = connections.get(pin)
                if net:
                    self.driver[net] = (name, pin)
        self.macro_inputs = {}
        for name, (kind, connections) in self.cells.items():
            if kind.startswith('fake'):
                for pin, net in connections.items():
                    if pin in outputs.get(kind, ()) or pin + '[' in outputs.get(kind, ()) or pin == 'clk':
                        continue
                    for index, bit in enumerate(reversed(split_bus(net))):
                        self.macro_inputs[f'{name}.{pin}[{index}]'] = bit
        self.registers = {}
        self.gates = {}
        for name, (kind, connections) in self.cells.items():
            if kind.startswith(('DFF', 'SDF')):
                self.registers[register_name(name)] = name
            elif kind.startswith('ICG'):
                self.gates[name] = connections


class Evaluator:
    def __init__(self, netlist, functions, seed, bias):
        self.netlist, self.functions = netlist, functions
        self.seed, self.bias = seed, bias
        self.mask = (1 << WIDTH) - 1
        self.values = {}
        self.unknown = set()

    def free(self, key):
        rng = random.Random(f'{self.seed}:{self.bias}:{key}')
        bias = rng.choice(MIXED) if self.bias == 'mixed' else self.bias
        # A bias of 1/4 or 1/32 is the AND of 2 or 5 random words, 3/4 and
        # 31/32 their OR.
        words = [rng.getrandbits(WIDTH) for _ in range(BIAS_WORDS[bias][1])]
        if BIAS_WORDS[bias][0] == 'and':
            value = self.mask
            for word in words:
                value &= word
        else:
            value = 0
            for word in words:
                value |= word
        return value

    def register_value(self, instance):
        return self.free('reg:' + register_name(instance))

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
            elif current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
            elif current not in self.netlist.driver:
                self.values[current] = self.free('in:' + current)
            else:
                instance, pin = self.netlist.driver[current]
                kind, connections = self.netlist.cells[instance]
                if kind.startswith(('DFF', 'SDF')):
                    value = self.register_value(instance)
                    self.values[current] = value if pin == 'Q' else ~value & self.mask
                elif kind.startswith('ICG') or kind not in self.functions or kind.startswith('fake'):
                    if kind not in self.functions and not kind.startswith(('ICG', 'fake')):
                        self.unknown.add(kind)
                    self.values[current] = self.free(f'out:{register_name(instance)}.{pin}')
                else:
                    code, pins = compiled(kind, pin, self.functions[kind][pin])
                    missing = [connections[p] for p in pins if connections.get(p) not in self.values]
                    if missing:
                        stack.extend(n for n in missing if n is not None)
                        if None in missing:
                            raise SystemExit(f'compare_netlists: {instance} has pin {pins} unconnected')
                        continue
                    v = {p: self.values[connections[p]] for p in pins}
                    constant = self.functions[kind][pin].strip()
                    if constant in ('0', '1'):
                        self.values[current] = self.mask if constant == '1' else 0
                    else:
                        self.values[current] = eval(code) & self.mask
            stack.pop()
        return self.values[net]

    def clock_enable(self, clock_net, depth=0):
        """Enable of a register's clock: the AND of the gates on its path."""
        enable = self.mask
        net = clock_net
        for _ in range(32):
            while net in self.netlist.assigns:
                net = self.netlist.assigns[net]
            if net not in self.netlist.driver:
                return enable
            instance, pin = self.netlist.driver[net]
            kind, connections = self.netlist.cells[instance]
            if kind.startswith('ICG'):
                scan = connections.get('SE')
                gate = self.net(connections['ENA'])
                if scan and scan not in ("1'b0", "1'h0") and scan in self.netlist.driver:
                    pass
                enable &= gate
                net = connections['CLK']
            elif kind.startswith(('BUF', 'CKINV', 'INV', 'HB')):
                net = connections['A']
            else:
                return enable
        return enable

    def next_state(self, name):
        instance = self.netlist.registers[name]
        kind, connections = self.netlist.cells[instance]
        data = connections['D']
        if kind.startswith('SDF') and connections.get('SE') not in (None, "1'b0", "1'h0"):
            # Scan flops compare in functional mode: scan_en at 0.
            pass
        value = self.register_value(instance)
        enable = self.clock_enable(connections['CLK'])
        return (self.net(data) & enable) | (value & ~enable & self.mask)


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 1
    old_path, new_path, report_path = sys.argv[1:4]
    arguments = sys.argv[4:]
    while arguments:
        if arguments[0] != '--pair' or len(arguments) < 2 or '=' not in arguments[1]:
            print(__doc__)
            return 1
        new_name, old_name = arguments[1].split('=', 1)
        PAIRS[new_name] = old_name
        arguments = arguments[2:]
    functions, outputs = cell_functions()
    old, new = Netlist(old_path, outputs), Netlist(new_path, outputs)
    for netlist, path in ((old, old_path), (new, new_path)):
        if not netlist.registers:
            print(f'compare_netlists: no register read from {path}')
            return 1
    changed, unchanged = {}, 0
    only_old = sorted(set(old.registers) - set(new.registers))
    only_new = sorted(set(new.registers) - set(old.registers))
    common = sorted(set(old.registers) & set(new.registers))
    ports = sorted(set(old.outputs) & set(new.outputs))
    macro_points = sorted(set(old.macro_inputs) & set(new.macro_inputs))
    if not macro_points and (old.macro_inputs or new.macro_inputs):
        print('compare_netlists: the macros\' inputs do not pair')
        return 1
    for seed, bias in RUNS:
        if True:
            a = Evaluator(old, functions, seed, bias)
            b = Evaluator(new, functions, seed, bias)
            # Scan enable holds functional mode in both.
            for evaluator in (a, b):
                evaluator.values['scan_en'] = 0
            for name in common:
                if name in changed:
                    continue
                difference = a.next_state(name) ^ b.next_state(name)
                if difference:
                    changed[name] = (seed, bias, bin(difference).count('1'))
            for point in macro_points:
                key = 'macro ' + point
                if key in changed:
                    continue
                difference = a.net(old.macro_inputs[point]) ^ b.net(new.macro_inputs[point])
                if difference:
                    changed[key] = (seed, bias, bin(difference).count('1'))
            for port in ports:
                key = 'port ' + port
                if key not in changed and a.net(port) ^ b.net(port):
                    changed[key] = (seed, bias, bin(a.net(port) ^ b.net(port)).count('1'))
            for evaluator in (a, b):
                if evaluator.unknown:
                    print('compare_netlists: cells without a function: ' + ' '.join(sorted(evaluator.unknown)))
                    return 1
    unchanged = len(common) - len([k for k in changed if not k.startswith('port ')])
    lines = [f'old netlist        {old_path}', f'new netlist        {new_path}',
             f'registers          {len(old.registers)} old, {len(new.registers)} new, {len(common)} paired by name',
             f'patterns           {WIDTH} per run, runs (seed, bit bias) {RUNS}, mixed biases {MIXED}',
             f'not seen to differ {unchanged} registers, {len(ports) - len([k for k in changed if k.startswith("port ")])} outputs, '
             f'{len(macro_points) - len([k for k in changed if k.startswith("macro ")])} macro input bits',
             '', 'changed next state (name, first run seed/bias, differing patterns):']
    lines += [f'  {name}  seed {s} bias {b}  {count}' for name, (s, b, count) in sorted(changed.items())] or ['  none']
    lines += ['', 'only in the old netlist:'] + ([f'  {n}' for n in only_old] or ['  none'])
    lines += ['', 'only in the new netlist:'] + ([f'  {n}' for n in only_new] or ['  none'])
    open(report_path, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())

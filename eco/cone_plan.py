#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cone_plan.py : changed logic cones of an ECO, mapped onto the final layout
# ------------------------------------------------------------------------------
"""Plan a placement-frozen ECO from three flat netlists of the same top: the
release's synthesis (OLD), the synthesis of the patched RTL with the same
script (NEW), and the release's final layout netlist (FINAL).

Every net of OLD and NEW gets a structural key, built from its driving
cell's function (size and threshold voltage dropped, buffers and delay
cells seen through) and the keys of its inputs, down to registers, input
ports, macro outputs and constants. A net of NEW whose key is also a net of
OLD computes the same function of the same registers and inputs, so the
final layout already holds it: on the output of the same OLD cell, which
the layout keeps under its name. Only cells of NEW whose keys OLD lacks are
new. The plan lists them, with the layout nets that feed them, and the
register, clock gate, macro and output pins whose driving key differs
between OLD and NEW, each with the net that it is to take.

A key is an exact structure, so a shared key is a proof of equality; a
function that synthesis rebuilt in another structure only costs more new
cells. The sign-off's equivalence check proves the finished layout against
NEW.

Usage: cone_plan.py OLD.v NEW.v FINAL.v PLAN.txt [COMPARE.txt] [--only=REGISTER,...]

--only limits the plan to the named registers (and the gates that clock them).

COMPARE.txt is the report of compare_netlists.py on OLD and NEW.
Exit 0 with a plan, 1 when the plan cannot be made (a new register, a clock
gate of NEW whose registers no gate of OLD clocks, a cell without a known
function, a kept cell missing from the layout).
"""
import collections, os, re, sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_netlists import Netlist, cell_functions, register_name, split_bus  # noqa: E402

CLASS = re.compile(r'^([A-Z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_[A-Z]+$')
TRANSPARENT = {'BUF', 'HB1', 'HB2', 'HB3', 'HB4'}
CONSTANT = {'TIEHI': 1, 'TIELO': 0}


def cell_class(kind):
    match = CLASS.match(kind)
    if not match:
        return kind
    return match.group(1)


class Keys:
    """Structural keys of every net of one netlist, interned as integers."""

    def __init__(self, netlist, functions, outputs, table, items):
        self.netlist, self.functions, self.outputs = netlist, functions, outputs
        self.table, self.items = table, items
        self.memo = {}

    def intern(self, item):
        if item not in self.table:
            self.table[item] = len(self.table)
            self.items[self.table[item]] = item
        return self.table[item]

    def inputs_of(self, kind, connections):
        outs = self.outputs.get(kind, set())
        return sorted(pin for pin in connections if pin not in outs and pin + '[' not in outs)

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            item, pending = self.direct(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = item[1] if item[0] == 'alias' else self.intern(item)
            stack.pop()
        return self.memo[net]

    def direct(self, net):
        """The key item of a net, or the nets it waits for."""
        n = self.netlist
        if net in ("1'b0", "1'h0"):
            return ('const', 0), []
        if net in ("1'b1", "1'h1"):
            return ('const', 1), []
        if net in n.assigns:
            source = n.assigns[net]
            if source not in self.memo:
                return None, [source]
            return ('alias', self.memo[source]), []
        if net not in n.driver:
            return ('input', net), []
        instance, pin = n.driver[net]
        kind, connections = n.cells[instance]
        name = cell_class(kind)
        if kind.startswith(('DFF', 'SDF')):
            return ('register', register_name(instance), pin), []
        if kind.startswith('fake'):
            return ('macro', instance, pin), []
        if kind.startswith('ICG'):
            return ('gate', instance), []
        if name in CONSTANT:
            return ('const', CONSTANT[name]), []
        pins = self.inputs_of(kind, connections)
        nets = [connections[p] for p in pins]
        waiting = [x for x in nets if x not in self.memo]
        if waiting:
            return None, waiting
        function = self.functions.get(kind, {}).get(pin, name)
        if function == 'A' or name in TRANSPARENT:
            return ('alias', self.memo[nets[0]]), []
        if function == '!A':
            inner = self.items.get(self.memo[nets[0]])
            if inner is not None and inner[0] == '!A':
                return ('alias', inner[2][0][1]), []
        return (function, pin if len(self.outputs.get(kind, ())) > 1 else '', 
                tuple((p, self.memo[x]) for p, x in zip(pins, nets))), []


def gate_sinks(netlist):
    """Each clock gate with the set of registers that its output clocks."""
    loads = collections.defaultdict(list)
    for name, (kind, connections) in netlist.cells.items():
        for pin, net in connections.items():
            loads[net].append((name, kind, pin))
    result = {}
    for gate, connections in netlist.gates.items():
        sinks, stack, seen = set(), [connections.get('GCLK')], set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, kind, pin in loads[net]:
                if kind.startswith(('DFF', 'SDF')) and pin == 'CLK':
                    sinks.add(register_name(name))
                elif cell_class(kind) in TRANSPARENT or cell_class(kind) == 'INV':
                    out = netlist.cells[name][1].get('Y')
                    stack.append(out)
                elif kind.startswith('fake'):
                    sinks.add('macro:' + name)
        result[gate] = frozenset(sinks)
    return result


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith('--only=')]
    only = set()
    for a in sys.argv[1:]:
        if a.startswith('--only='):
            only |= set(a[len('--only='):].split(','))
    if len(arguments) not in (4, 5):
        print(__doc__)
        return 1
    old_path, new_path, final_path, plan_path = arguments[:4]
    compare_path = arguments[4] if len(arguments) == 5 else None
    functions, outputs = cell_functions()
    old, new, final = (Netlist(p, outputs) for p in (old_path, new_path, final_path))
    for netlist, path in ((old, old_path), (new, new_path)):
        for name, (kind, _) in netlist.cells.items():
            if kind not in functions and kind not in outputs and not kind.startswith('fake'):
                print(f'cone_plan: cell {name} of {path} has no known function ({kind})')
                return 1

    table, items = {}, {}
    old_keys = Keys(old, functions, outputs, table, items)
    new_keys = Keys(new, functions, outputs, table, items)
    for netlist, keys in ((old, old_keys), (new, new_keys)):
        for net in list(netlist.driver) + list(netlist.assigns) + netlist.inputs + netlist.outputs:
            keys.key(net)
        for connections in netlist.macro_inputs.values():
            keys.key(connections)

    # Layout nets that hold a key of OLD: the output of a kept cell, a
    # register's output, a macro's output or an input port's buffer.
    final_loads = collections.defaultdict(list)
    for name, (kind, connections) in final.cells.items():
        for pin, net in connections.items():
            for bit in split_bus(net):
                final_loads[bit].append((name, kind, pin))
    final_registers = final.registers
    port_buffer = {}
    for port in final.inputs:
        for name, kind, pin in final_loads.get(port, ()):
            if cell_class(kind) == 'BUF':
                port_buffer[port] = final.cells[name][1]['Y']

    held = {}
    missing = []
    for net, (instance, pin) in old.driver.items():
        key = old_keys.key(net)
        if key in held:
            continue
        item = items[key]
        kind = old.cells[instance][0]
        if item[0] == 'register':
            layout_instance = final_registers.get(item[1])
            if layout_instance is None:
                missing.append(item[1])
                continue
            layout_net = final.cells[layout_instance][1].get(pin)
        elif item[0] in ('gate', 'const'):
            continue
        elif item[0] == 'macro':
            layout_net = None
            kind_final, connections = final.cells.get(instance, (None, {}))
            bus = pin.split('[')[0]
            if bus in connections:
                bits = list(reversed(split_bus(connections[bus])))
                index = int(pin.split('[')[1][:-1]) if '[' in pin else 0
                layout_net = bits[index] if index < len(bits) else None
        else:
            if instance not in final.cells or cell_class(final.cells[instance][0]) != cell_class(kind):
                continue
            layout_net = final.cells[instance][1].get(pin)
        if layout_net:
            held[key] = layout_net
    for port in old.inputs:
        key = old_keys.key(port)
        if port in port_buffer:
            held.setdefault(key, port_buffer[port])
    if missing:
        print(f'cone_plan: {len(missing)} registers of the release are not in the layout, such as {missing[0]}')
        return 1

    # Sinks: register data pins, clock gate enables, macro inputs, outputs.
    for name in new.registers:
        if name not in old.registers:
            print(f'cone_plan: register {name} is new; this plan makes no new registers')
            return 1
    # Clock gates pair by the registers that they clock, and a gate of the
    # RTL (not one that synthesis inferred) also by its name. A register
    # whose gates do not pair is gated otherwise by the new synthesis; it
    # is left as in the release when the comparison by simulation did not
    # see its next state change, and the equivalence check proves it.
    old_gates, new_gates = gate_sinks(old), gate_sinks(new)
    old_by_sinks = {sinks: gate for gate, sinks in old_gates.items()}
    gate_pairs, regated = {}, set()
    for gate, gate_set in new_gates.items():
        if gate_set in old_by_sinks:
            gate_pairs[gate] = old_by_sinks[gate_set]
        elif gate in old_gates and not gate.startswith('clockgate$'):
            gate_pairs[gate] = gate
            regated |= gate_set ^ old_gates[gate]
        else:
            print(f'cone_plan: clock gate {gate} of the new netlist clocks registers that no release gate clocks')
            return 1
    for gate, gate_set in old_gates.items():
        if gate not in gate_pairs.values():
            regated |= gate_set
    seen_changed = set()
    if compare_path:
        text = open(compare_path).read().split('changed next state')[1].split('only in the old')[0]
        seen_changed = {line.split()[0] for line in text.splitlines()[1:] if line.strip()}
    for name in sorted(regated):
        if name in seen_changed:
            print(f'cone_plan: register {name} changes and is gated otherwise by the new synthesis')
            return 1
    if regated:
        print(f'cone_plan: {len(regated)} registers gated otherwise by the new synthesis and not seen to change '
              f'are left as in the release, such as {sorted(regated)[0]}')
    sinks = []
    for name, instance in sorted(new.registers.items()):
        if name in regated or (only and name not in only):
            continue
        old_instance = old.registers[name]
        new_net = new.cells[instance][1].get('D')
        old_net = old.cells[old_instance][1].get('D')
        if new_keys.key(new_net) != \
                old_keys.key(old_net):
            sinks.append((final_registers[name], 'D', new_net))
    for gate in sorted(new_gates):
        if only and not new_gates[gate] & only:
            continue
        old_gate = gate_pairs[gate]
        new_net, old_net = new.gates[gate]['ENA'], old.gates[old_gate]['ENA']
        if new_keys.key(new_net) != \
                old_keys.key(old_net):
            sinks.append((old_gate, 'ENA', new_net))
    for pin_name, new_net in sorted(new.macro_inputs.items() if not only else ()):
        old_net = old.macro_inputs.get(pin_name)
        if old_net is None:
            print(f'cone_plan: macro input {pin_name} is not in the release netlist')
            return 1
        if new_keys.key(new_net) != old_keys.key(old_net):
            instance, pin = pin_name.rsplit('.', 1)
            if pin.endswith('[0]') and len(split_bus(new.cells[instance][1][pin[:-3]])) == 1:
                pin = pin[:-3]
            sinks.append((instance, pin, new_net))
    for port in (new.outputs if not only else ()):
        new_net = new.assigns.get(port, port)
        old_net = old.assigns.get(port, port)
        if new_keys.key(new_net) != \
                old_keys.key(old_net):
            print(f'cone_plan: output {port} changes; this plan does not rewire outputs')
            return 1

    # New cells: walk back from each sink net until a held key.
    made = {}
    cells = []
    order = []

    def layout_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = new_keys.key(current)
            if key in held:
                stack.pop()
                continue
            item = items[key]
            if item[0] in ('register', 'macro', 'gate', 'input'):
                raise SystemExit(f'cone_plan: no layout net holds {item}')
            if item[0] == 'const':
                held[key] = "1'b1" if item[1] else "1'b0"
                stack.pop()
                continue
            source = current
            while True:
                if source in new.assigns:
                    source = new.assigns[source]
                    continue
                instance, pin = new.driver[source]
                kind, connections = new.cells[instance]
                if cell_class(kind) in TRANSPARENT:
                    source = connections['A']
                    continue
                break
            pins = new_keys.inputs_of(kind, connections)
            waiting = [connections[p] for p in pins
                       if new_keys.key(connections[p]) not in held]
            if waiting:
                stack.extend(waiting)
                continue
            cell_name = 'eco_cell_' + instance.strip('_')
            if instance not in made:
                made[instance] = cell_name
                pin_nets = {p: held[new_keys.key(connections[p])] for p in pins}
                for out in sorted(outputs.get(kind, ())):
                    if out in connections:
                        out_key = new_keys.key(connections[out])
                        pin_nets[out] = 'eco_net_' + connections[out].strip('_')
                        held[out_key] = pin_nets[out]
                cells.append((cell_name, kind, pin_nets))
            stack.pop()
        return held[new_keys.key(net)]

    rewires = []
    for instance, pin, new_net in sinks:
        rewires.append((instance, pin, layout_net(new_net)))

    with open(plan_path, 'w') as plan:
        plan.write('# Generated by eco/cone_plan.py. Do not edit.\n')
        plan.write(f'# old {old_path}\n# new {new_path}\n# final {final_path}\n')
        for cell_name, kind, pin_nets in cells:
            pins = ' '.join('{%s} {%s}' % (p, n) for p, n in sorted(pin_nets.items()))
            plan.write('cell {%s} {%s} {%s}\n' % (cell_name, kind, pins))
        for instance, pin, net in rewires:
            plan.write('rewire {%s} {%s} {%s}\n' % (instance, pin, net))
    kinds = collections.Counter(cell_class(kind) for _, kind, _ in cells)
    print(f'cone_plan: {len(sinks)} pins change, {len(cells)} new cells '
          f'({", ".join(f"{k} {v}" for k, v in kinds.most_common())})')
    for instance, pin, net in rewires:
        print(f'cone_plan: rewire {instance}/{pin} to {net}')
    return 0



if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rev3_plan.py : revision 3's logic changes, mapped onto the release layout
# ------------------------------------------------------------------------------
"""Plan the logic of revision 3's demotion cancel and fetch withdrawal on the
final layout of release 1.4.

The release netlist has no names for its inner nets. They are found by
simulation: the release synthesis (SYNTH) and Yosys's generic netlist of the
release RTL with probe wires (PROBE_JSON) are driven from the same random
register, input and macro output values, with runs that force the
registers of a demotion cancel and of a switch, and a net of the synthesis
whose values equal a wire's (or its complement's) in every run is taken for
that wire. The plan then reads:

- the cancel (u_remap.cancel_now, every net found for it or its
  complement) becomes the cancel OR a write that misses on a sent line of
  a demotion, built from the nets found for s4_request, s4_hit, s4_slot and
  s4_forced and from the S4 registers;
- the line hold (u_remap.s4_hold_line) is dropped for such a write;
- each miss status register's fetch flag (u_replay.miss_fetch_q) clears
  when the switch hits its page (u_replay.probe_switch_hit).

A new cell takes over the net of the driver that it changes, which moves to
a net of its own, so that every load keeps its wire. The simulation finds
candidates; the equivalence check of the finished layout against the
patched synthesis is the proof.

Usage: rev3_plan.py SYNTH.v PROBE_JSON FINAL.v PLAN.txt
Exit 0 with a plan, 1 when a net is not found or not unique.
"""
import collections, json, os, random, sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_netlists import Evaluator, Netlist, WIDTH, cell_functions, split_bus  # noqa: E402

MASK = (1 << WIDTH) - 1
LIB = '_ASAP7_75t_R'

# Registers forced in the directed runs: a request at S4 that writes a sent
# line of the page in demotion, and a switch of the page of every miss
# status register.
CANCEL = {'u_remap.s4_op_q[0]': 1, 'u_remap.s4_op_q[1]': 0, 'u_remap.s4_force_q': 0,
          'u_remap.s4_slot_hit_q': 1, 'u_redirect.slot_active_q': 1, 'u_remap.s4_slot_promote_q': 0,
          'u_remap.s4_write_q': 1, 'u_remap.s4_line_state_q[0]': 1, 'u_remap.s4_line_state_q[1]': 1}
CANCEL.update({f'u_replay.s4_older_q[{entry}]': 0 for entry in range(8)})
SWITCH = {'u_remap.s3_op_q[0]': 1, 'u_remap.s3_op_q[1]': 1, 'u_migrate.state_q[0]': 1,
          'u_migrate.state_q[1]': 1, 'u_migrate.state_q[2]': 1, 'u_migrate.state_q[3]': 0,
          'u_migrate.cancelled_q': 0}
SWITCH.update({f'u_remap.s3_line_addr_q[{bit}]': 0 for bit in range(6, 40)})
for miss in range(4):
    SWITCH[f'u_replay.miss_valid_q[{miss}]'] = 1
    SWITCH.update({f'u_replay.miss_page_q[{miss}][{bit}]': 0 for bit in range(34)})
RUNS = [(1, 0.5, {}), (2, 0.125, {}), (3, 0.875, {}), (4, 'mixed', {}),
        (5, 'mixed', CANCEL), (6, 'mixed', CANCEL), (7, 0.5, CANCEL),
        (8, 'mixed', SWITCH), (9, 0.5, SWITCH)]


class Forced(Evaluator):
    """Random values, with some registers held at a value in most patterns."""
    force = {}

    def free(self, key):
        value = super().free(key)
        name = key[4:] if key.startswith('reg:') else None
        if name in self.force:
            rng = random.Random(f'force:{key}:{self.seed}')
            held = rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH)
            wanted = MASK if self.force[name] else 0
            value = (value & ~held & MASK) | (wanted & held)
        return value


class Generic:
    """Yosys's generic single-bit netlist, evaluated from the same values."""

    def __init__(self, path, registers):
        self.module = json.load(open(path))['modules']['trm']
        self.names = collections.defaultdict(list)
        for name, net in self.module['netnames'].items():
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    self.names[bit].append(f'{name}[{index}]' if len(net['bits']) > 1 else name)
        self.driver = {}
        for cell_name, cell in self.module['cells'].items():
            for pin, direction in cell.get('port_directions', {}).items():
                if direction == 'output':
                    for index, bit in enumerate(cell['connections'][pin]):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, pin, index)
        self.inputs = {}
        for name, port in self.module['ports'].items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    self.inputs[bit] = f'{name}[{index}]' if len(port['bits']) > 1 else name
        self.registers = registers

    def bits(self, wire):
        return self.module['netnames'][wire]['bits']

    def values(self, evaluator, bits):
        values = {}
        stack = list(bits)
        while stack:
            bit = stack[-1]
            if bit in values:
                stack.pop()
                continue
            if isinstance(bit, str):
                values[bit] = MASK if bit == '1' else 0
            elif bit in self.inputs:
                values[bit] = evaluator.free('in:' + self.inputs[bit])
            else:
                cell_name, pin, index = self.driver[bit]
                cell = self.module['cells'][cell_name]
                kind = cell['type']
                if kind.startswith(('$_DFF', '$_SDFF')):
                    names = [n for n in self.names[bit] if n in self.registers]
                    if not names:
                        raise SystemExit(f'rev3_plan: register bit {self.names[bit]} is not in the synthesis')
                    values[bit] = evaluator.free('reg:' + names[0])
                elif not kind.startswith('$'):
                    width = len(cell['connections'][pin])
                    values[bit] = evaluator.free(f'out:{cell_name}.{pin}[{index}]' if width > 1
                                                 else f'out:{cell_name}.{pin}')
                else:
                    ins = {p: cell['connections'][p][0] for p, d in cell['port_directions'].items() if d == 'input'}
                    waiting = [b for b in ins.values() if b not in values]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    v = {p: values[b] for p, b in ins.items()}
                    if kind == '$_AND_':
                        values[bit] = v['A'] & v['B']
                    elif kind == '$_OR_':
                        values[bit] = v['A'] | v['B']
                    elif kind == '$_XOR_':
                        values[bit] = v['A'] ^ v['B']
                    elif kind == '$_NOT_':
                        values[bit] = ~v['A'] & MASK
                    elif kind == '$_MUX_':
                        values[bit] = (v['B'] & v['S']) | (v['A'] & ~v['S'] & MASK)
                    else:
                        raise SystemExit(f'rev3_plan: generic cell {kind} unknown')
            stack.pop()
        return [values[b] for b in bits]


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 1
    synth_path, probe_path, final_path, plan_path = sys.argv[1:]
    functions, outputs = cell_functions()
    synth = Netlist(synth_path, outputs)
    final = Netlist(final_path, outputs)
    generic = Generic(probe_path, set(synth.registers))

    wires = {'cancel': ('u_remap.cancel_now', 0), 'hold': ('u_remap.s4_hold_line', 0),
             'request': ('u_remap.s4_request', 0), 'hit': ('u_remap.s4_hit', 0),
             'slot': ('u_remap.s4_slot', 0), 'forced': ('u_remap.s4_forced', 0)}
    wires.update({f'switch{m}': ('u_replay.probe_switch_hit', m) for m in range(4)})

    # Signatures over all runs
    nets = list(synth.driver)
    net_values = collections.defaultdict(list)
    wire_values = collections.defaultdict(list)
    for seed, bias, force in RUNS:
        Forced.force = force
        evaluator = Forced(synth, functions, seed, bias)
        for net in nets:
            net_values[net].append(evaluator.net(net))
        bits = [generic.bits(w)[i] for w, i in wires.values()]
        for key, value in zip(wires, generic.values(Forced(synth, functions, seed, bias), bits)):
            wire_values[key].append(value)
    by_value = collections.defaultdict(list)
    for net, values in net_values.items():
        by_value[tuple(values)].append(net)

    found = {}
    for key, values in wire_values.items():
        active = [bin(v).count('1') for v in values]
        if not any(0 < a < WIDTH for a in active):
            print(f'rev3_plan: {wires[key][0]}[{wires[key][1]}] never toggles in the runs ({active})')
            return 1
        equal = by_value.get(tuple(values), [])
        inverse = by_value.get(tuple(MASK ^ v for v in values), [])
        found[key] = (equal, inverse)
        print(f'rev3_plan: {key:8s} {wires[key][0]}[{wires[key][1]}] equals {equal or "-"}, '
              f'complement {inverse or "-"}')

    def layout_net(net):
        # The layout keeps a net's name on its driver's side through sizing,
        # buffering and restructuring. A net that it renamed is found by its
        # driver's name, and a buffer that it removed is looked through.
        if net in final.driver:
            return net
        while True:
            instance, pin = synth.driver[net]
            kind, connections = final.cells.get(instance, (None, {}))
            if kind is not None and pin in connections:
                return connections[pin]
            synth_kind, synth_connections = synth.cells[instance]
            if functions.get(synth_kind, {}).get(pin) != 'A':
                return None
            net = synth_connections['A']

    def present(nets):
        return [layout_net(n) for n in nets if layout_net(n) is not None]

    def one(key, inverse=False):
        nets = present(found[key][1 if inverse else 0])
        if not nets:
            raise SystemExit(f'rev3_plan: no layout net for {key}{" complement" if inverse else ""}')
        return nets[0]

    def register_qn(name):
        instance = final.registers.get(name)
        if instance is None:
            raise SystemExit(f'rev3_plan: register {name} is not in the layout')
        return final.cells[instance][1]['QN']

    cells, rewires = [], []

    def cell(name, kind, pins):
        cells.append((name, kind + LIB, pins))
        return pins['Y']

    def net_name(name):
        # Nets and cells must not share a name in the netlist
        return name.replace('eco_r3_', 'eco_r3_net_')

    # Demotion cancel by a write that misses: request, no hit, slot, not a
    # promotion, a write, line sent (all early, from S4's registers), and not
    # forced, which arrives late and so enters at the last gate.
    gate_a = cell('eco_r3_cancel_a', 'AND4x1', {'A': one('request'), 'B': one('hit', inverse=True),
                                                 'C': one('slot'), 'D': register_qn('u_remap.s4_slot_promote_q'),
                                                 'Y': net_name('eco_r3_cancel_a')})
    gate_b = cell('eco_r3_cancel_b', 'NOR3x1', {'A': register_qn('u_remap.s4_write_q'),
                                                 'B': register_qn('u_remap.s4_line_state_q[0]'),
                                                 'C': register_qn('u_remap.s4_line_state_q[1]'),
                                                 'Y': net_name('eco_r3_cancel_b')})
    early_n = cell('eco_r3_cancel_n', 'NAND2x1', {'A': gate_a, 'B': gate_b, 'Y': net_name('eco_r3_cancel_n')})
    forced = one('forced')

    def take_over(net, index, kind, pins):
        """A new cell drives the layout net of NET; the old driver moves."""
        layout = layout_net(net)
        if layout is None:
            raise SystemExit(f'rev3_plan: the net {net} is not in the layout')
        instance, pin = final.driver[layout]
        old = net_name(f'eco_r3_old_{index}')
        rewires.append((instance, pin, old))
        if 'invert' in pins:
            pins = dict(pins)
            del pins['invert']
            cell(f'eco_r3_old_n{index}', 'INVx1', {'A': old, 'Y': net_name(f'eco_r3_old_n{index}')})
            old = net_name(f'eco_r3_old_n{index}')
        pins = {p: (old if n == '@old' else n) for p, n in pins.items()}
        pins['Y'] = layout
        cell(f'eco_r3_patch_{index}', kind, pins)

    # The cancel is the old cancel OR (early AND NOT forced); its complement
    # the old complement AND (NOT early OR forced). The line hold is dropped
    # in the same case.
    index = 0
    equal, inverse = found['cancel']
    if not equal and not inverse:
        print('rev3_plan: no net for the cancel')
        return 1
    for net in equal:
        take_over(net, index, 'OAI21x1', {'A1': early_n, 'A2': forced, 'B': '@old', 'invert': True})
        index += 1
    for net in inverse:
        take_over(net, index, 'OA21x2', {'A1': early_n, 'A2': forced, 'B': '@old'})
        index += 1
    equal, inverse = found['hold']
    if inverse or len(equal) != 1:
        print('rev3_plan: the line hold is not one net of its own polarity')
        return 1
    take_over(equal[0], index, 'OA21x2', {'A1': early_n, 'A2': forced, 'B': '@old'})
    index += 1

    # Fetch withdrawal: each fetch flag's next state AND NOT the switch hit.
    for miss in range(4):
        name = f'u_replay.miss_fetch_q[{miss}]'
        instance = final.registers.get(name)
        if instance is None:
            print(f'rev3_plan: register {name} is not in the layout')
            return 1
        data = final.cells[instance][1]['D']
        equal, inverse = (present(nets) for nets in found[f'switch{miss}'])
        if inverse:
            switch_n = inverse[0]
        elif equal:
            switch_n = cell(f'eco_r3_switch_n{miss}', 'INVx1', {'A': equal[0],
                                                                  'Y': net_name(f'eco_r3_switch_n{miss}')})
        else:
            print(f'rev3_plan: no net for the switch hit of register {miss}')
            return 1
        rewires.append((instance, 'D', net_name(f'eco_r3_fetch_{miss}')))
        cell(f'eco_r3_fetch_{miss}', 'AND2x2', {'A': data, 'B': switch_n, 'Y': net_name(f'eco_r3_fetch_{miss}')})

    with open(plan_path, 'w') as plan:
        plan.write('# Generated by eco/rev3_plan.py. Do not edit.\n')
        for instance, pin, net in rewires:
            plan.write('rewire {%s} {%s} {%s}\n' % (instance, pin, net))
        for name, kind, pins in cells:
            text = ' '.join('{%s} {%s}' % (p, n) for p, n in sorted(pins.items()))
            plan.write('cell {%s} {%s} {%s}\n' % (name, kind, text))
    print(f'rev3_plan: {len(cells)} new cells, {len(rewires)} pins moved')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rev3_plan.py : revision 3's logic changes, mapped onto the release layout
# ------------------------------------------------------------------------------
"""Plan the logic of revision 3's demotion cancel and fetch withdrawal on the
final layout of release 1.4.

The layout netlist has no names for its inner nets. They are found by
simulation: the layout netlist (FINAL) and Yosys's generic netlist of the
release RTL with probe wires (PROBE_JSON) are driven from the same random
register, input and macro output values, with runs that force the
registers of a demotion cancel, of a switch, and of a switch or fill of the
page at S4, and a net of the layout whose values equal a wire's (or its
complement's) in every run is taken for that wire. A buffer or inverter of
such a net follows it and is left alone. The plan then reads:

- the cancel (u_remap.cancel_now) becomes the cancel OR a write to a sent
  line of a demotion that is not met by the switch of its page at S3,
  built from the nets found for s4_request, s4_slot, the switch
  (u_remap.switch_now) and a fill or switch of the request's page
  (u_remap.probe_event_same) and from the S4 registers; the release's
  cancel needed a hit and no forced replay, the new one needs neither;
- the engine's entry update (u_remap.update_valid), which the cancel
  withholds, and the line hold (u_remap.s4_hold_line) are dropped in the
  same case;
- each miss status register's fetch flag (u_replay.miss_fetch_q) clears
  when the switch hits its page (u_replay.probe_switch_hit).

A new cell takes over the net of the driver that it changes, which moves to
a net of its own, so that every load keeps its wire. The planned netlist is
then compared register by register with the patched synthesis (PATCHED) in
the same runs, leaving out the registers named by --skip, which another
plan changes. The simulation finds candidates and shows differences; the
equivalence check of the finished layout against the patched synthesis is
the proof.

Usage: rev3_plan.py PROBE_JSON FINAL.v PATCHED.v PLAN.txt [--skip=REG,...]
Exit 0 with a plan, 1 when a net is not found or a register differs.
"""
import collections, json, os, random, sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_netlists import Evaluator, Netlist, WIDTH, cell_functions, split_bus  # noqa: E402

MASK = (1 << WIDTH) - 1
LIB = '_ASAP7_75t_R'

# Registers forced in the directed runs: a request at S4 that writes a sent
# line of the page in demotion (also behind older requests of its page), a
# switch of the page of every miss status register, and a switch or a fill
# at S3 of the page of the request at S4, also while the engine commits.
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
SAME_PAGE = {f'u_remap.s4_line_addr_q[{bit}]': 0 for bit in range(6, 40)}
SWITCH_SAME = dict(SWITCH, **SAME_PAGE, **CANCEL)
FILL_SAME = dict(SWITCH_SAME, **{'u_remap.s3_op_q[0]': 0})
CANCEL_WAITING = {key: value for key, value in CANCEL.items()
                  if key != 'u_remap.s4_force_q' and not key.startswith('u_replay.s4_older_q')}
COMMIT_WAITING = dict(CANCEL_WAITING, **{'u_migrate.state_q[0]': 0, 'u_migrate.state_q[1]': 1,
                                         'u_migrate.state_q[2]': 1, 'u_migrate.state_q[3]': 0,
                                         'u_migrate.cancelled_q': 0, 'u_migrate.failed_q': 0})
RUNS = [(1, 0.5, {}), (2, 0.125, {}), (3, 0.875, {}), (4, 'mixed', {}),
        (5, 'mixed', CANCEL), (6, 'mixed', CANCEL), (7, 0.5, CANCEL),
        (8, 'mixed', SWITCH), (9, 0.5, SWITCH),
        (10, 0.5, SWITCH_SAME), (11, 'mixed', SWITCH_SAME), (12, 0.5, FILL_SAME),
        (13, 0.5, CANCEL_WAITING), (14, 'mixed', CANCEL_WAITING), (15, 0.5, COMMIT_WAITING)]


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
    args = [a for a in sys.argv[1:] if not a.startswith('--skip=')]
    skip = set()
    for a in sys.argv[1:]:
        if a.startswith('--skip='):
            skip.update(name for name in a[len('--skip='):].split(',') if name)
    if len(args) != 4:
        print(__doc__)
        return 1
    probe_path, final_path, patched_path, plan_path = args
    functions, outputs = cell_functions()
    final = Netlist(final_path, outputs)
    patched = Netlist(patched_path, outputs)
    generic = Generic(probe_path, set(final.registers))

    wires = {'cancel': ('u_remap.cancel_now', 0), 'hold': ('u_remap.s4_hold_line', 0),
             'update': ('u_remap.update_valid', 0), 'request': ('u_remap.s4_request', 0),
             'slot': ('u_remap.s4_slot', 0), 'switch': ('u_remap.switch_now', 0),
             'event_same': ('u_remap.probe_event_same', 0)}
    wires.update({f'switch{m}': ('u_replay.probe_switch_hit', m) for m in range(4)})

    # Signatures over all runs
    nets = list(final.driver)
    net_values = collections.defaultdict(list)
    wire_values = collections.defaultdict(list)
    for seed, bias, force in RUNS:
        Forced.force = force
        evaluator = Forced(final, functions, seed, bias)
        for net in nets:
            net_values[net].append(evaluator.net(net))
        bits = [generic.bits(w)[i] for w, i in wires.values()]
        for key, value in zip(wires, generic.values(Forced(final, functions, seed, bias), bits)):
            wire_values[key].append(value)
    by_value = collections.defaultdict(list)
    for net, values in net_values.items():
        by_value[tuple(values)].append(net)

    def roots(equal, inverse):
        # A buffer or inverter of a net found for the same wire follows it,
        # so only the first net of each chain is taken over.
        both = set(equal) | set(inverse)
        kept = []
        for net in equal + inverse:
            instance, pin = final.driver[net]
            kind, connections = final.cells[instance]
            if kind.startswith(('BUF', 'INV', 'HB')) and connections.get('A') in both:
                continue
            kept.append(net)
        return [n for n in equal if n in kept], [n for n in inverse if n in kept]

    found = {}
    for key, values in wire_values.items():
        active = [bin(v).count('1') for v in values]
        if not any(0 < a < WIDTH for a in active):
            print(f'rev3_plan: {wires[key][0]}[{wires[key][1]}] never toggles in the runs ({active})')
            return 1
        equal = sorted(by_value.get(tuple(values), []))
        inverse = sorted(by_value.get(tuple(MASK ^ v for v in values), []))
        found[key] = (equal, inverse)
        print(f'rev3_plan: {key:10s} {wires[key][0]}[{wires[key][1]}] equals {equal or "-"}, '
              f'complement {inverse or "-"}')

    def one(key, inverse=False):
        nets = found[key][1 if inverse else 0]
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

    # Demotion cancel by a write to a sent line: request, slot, not a
    # promotion, a write, line sent (all early, from S4's registers), and no
    # switch of the page at S3, which arrives late and so enters at the last
    # gate.
    gate_a = cell('eco_r3_cancel_a', 'AND3x1', {'A': one('request'), 'B': one('slot'),
                                                 'C': register_qn('u_remap.s4_slot_promote_q'),
                                                 'Y': net_name('eco_r3_cancel_a')})
    gate_b = cell('eco_r3_cancel_b', 'NOR3x1', {'A': register_qn('u_remap.s4_write_q'),
                                                 'B': register_qn('u_remap.s4_line_state_q[0]'),
                                                 'C': register_qn('u_remap.s4_line_state_q[1]'),
                                                 'Y': net_name('eco_r3_cancel_b')})
    early_n = cell('eco_r3_cancel_n', 'NAND2x1', {'A': gate_a, 'B': gate_b, 'Y': net_name('eco_r3_cancel_n')})
    switch_same = cell('eco_r3_switch_same', 'AND2x2', {'A': one('switch'), 'B': one('event_same'),
                                                         'Y': net_name('eco_r3_switch_same')})

    def take_over(layout, index, kind, pins):
        """A new cell drives the layout net; the old driver moves."""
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

    # The cancel becomes the old cancel OR (early AND NOT switch), its
    # complement the old complement AND (NOT early OR switch). The engine's
    # entry update, which a cancel withholds, and the line hold become the
    # old value AND (NOT early OR switch).
    raises = {'cancel': True, 'update': False, 'hold': False}
    index = 0
    for key, rises in raises.items():
        equal, inverse = roots(*found[key])
        if not equal and not inverse:
            print(f'rev3_plan: no net for {wires[key][0]}')
            return 1
        for net in equal:
            form = ('OAI21x1', {'invert': True}) if rises else ('OA21x2', {})
            take_over(net, index, form[0], {'A1': early_n, 'A2': switch_same, 'B': '@old', **form[1]})
            index += 1
        for net in inverse:
            form = ('OA21x2', {}) if rises else ('OAI21x1', {'invert': True})
            take_over(net, index, form[0], {'A1': early_n, 'A2': switch_same, 'B': '@old', **form[1]})
            index += 1

    # Fetch withdrawal: each fetch flag's next state AND NOT the switch hit.
    for miss in range(4):
        name = f'u_replay.miss_fetch_q[{miss}]'
        instance = final.registers.get(name)
        if instance is None:
            print(f'rev3_plan: register {name} is not in the layout')
            return 1
        data = final.cells[instance][1]['D']
        equal, inverse = found[f'switch{miss}']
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

    # The planned netlist against the patched synthesis, register by
    # register, in the same runs. Registers that another plan changes are
    # left out.
    for instance, pin, net in rewires:
        kind, connections = final.cells[instance]
        old = connections[pin]
        connections[pin] = net
        if final.driver.get(old) == (instance, pin):
            del final.driver[old]
            final.driver[net] = (instance, pin)
    for name, kind, pins in cells:
        final.cells[name] = (kind, dict(pins))
        final.driver[pins['Y']] = (name, 'Y')
    names = sorted(n for n in patched.registers if n in final.registers and n.split('[')[0] not in skip)
    differ = collections.Counter()
    for seed, bias, force in RUNS:
        Forced.force = force
        planned = Forced(final, functions, seed, bias)
        reference = Forced(patched, functions, seed, bias)
        for name in names:
            if planned.next_state(name) != reference.next_state(name):
                differ[name] += 1
    print(f'rev3_plan: {len(names)} registers compared with the patched synthesis in {len(RUNS)} runs, '
          f'{len(differ)} differ')
    if differ:
        for name, runs in sorted(differ.items())[:20]:
            print(f'rev3_plan: differs {name} in {runs} runs')
        return 1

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

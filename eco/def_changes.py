#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_changes.py : nets, layers and cells changed between two DEFs
# ------------------------------------------------------------------------------
"""Compare the routing of two DEF files of one design, net by net.

Usage: def_changes.py START.def NEW.def REPORT.txt

A net counts as rerouted when its set of wire segments and vias differs. A
layer counts as changed when a segment or via on it is added or removed, and
a via's cut layer with it. Components are compared by master, place and
orientation. Exit 1 when a file can't be read or holds no NETS section.
"""
import re
import sys

ROUTE_WORDS = ('ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD')


def read_def(path):
    components, nets, vias = {}, {}, {}
    section, current, statement = None, None, ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('COMPONENTS '):
                section = 'components'
                continue
            if stripped.startswith('NETS '):
                section = 'nets'
                continue
            if stripped.startswith('VIAS '):
                section = 'vias'
                continue
            if stripped.startswith('END '):
                section = None
                continue
            if section is None:
                continue
            statement += ' ' + stripped
            if not stripped.endswith(';'):
                continue
            text, statement = statement.strip(), ''
            if section == 'components':
                match = re.match(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text)
                if match:
                    components[match.group(1)] = match.group(2, 3, 4, 5)
                elif text.startswith('-'):
                    components[text.split()[1]] = (text.split()[2], None, None, None)
            elif section == 'vias':
                match = re.match(r'-\s+(\S+)', text)
                if match:
                    vias[match.group(1)] = re.findall(r'\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', text) or \
                        re.findall(r'RECT\s+(\S+)', text)
            elif section == 'nets':
                match = re.match(r'-\s+(\S+)', text)
                if match:
                    nets[match.group(1)] = text
    if not nets:
        raise SystemExit(f'def_changes: no NETS section in {path}')
    return components, nets, vias


def technology_via(name):
    """Layers of a via of the technology LEF, named VIA<lower><upper>."""
    match = re.match(r'VIA(\d)(\d)$', name)
    if not match:
        raise SystemExit(f'def_changes: via {name} is neither in the DEF nor a technology via')
    lower, upper = match.groups()
    return [f'M{lower}', f'V{lower}', f'M{upper}']


def segments(text):
    """The wire segments and vias of a net statement, as (layer, shape) pairs."""
    shapes = set()
    for part in re.split(r'\+\s+ROUTED|\bNEW\b', text)[1:]:
        words = part.replace(';', ' ').split()
        if not words:
            continue
        layer = words[0]
        body = ' '.join(words[1:])
        body = re.split(r'\+\s+', body)[0]
        points = re.findall(r'\(\s*([^)]*)\)', body)
        tail = re.sub(r'\([^)]*\)', ' ', body).split()
        vias = [w for w in tail if not re.match(r'^-?\d+$', w) and w not in ('TAPER', 'MASK', 'RECT', 'VIRTUAL')]
        shapes.add((layer, 'wire', ' '.join(p.strip() for p in points), ' '.join(t for t in tail if t.isdigit())))
        for via in vias:
            shapes.add((layer, 'via', via, points[-1].strip() if points else ''))
    return shapes


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 1
    start_components, start_nets, start_vias = read_def(sys.argv[1])
    new_components, new_nets, new_vias = read_def(sys.argv[2])
    via_layers = {}
    for table in (start_vias, new_vias):
        for name, layers in table.items():
            flat = []
            for entry in layers:
                flat.extend(entry if isinstance(entry, tuple) else [entry])
            via_layers[name] = sorted(set(flat))

    added = sorted(set(new_components) - set(start_components))
    removed = sorted(set(start_components) - set(new_components))
    moved = sorted(n for n in set(start_components) & set(new_components)
                   if start_components[n][1:] != new_components[n][1:])
    resized = sorted(n for n in set(start_components) & set(new_components)
                     if start_components[n][0] != new_components[n][0])

    rerouted, layers = [], {}
    for name in sorted(set(start_nets) | set(new_nets)):
        old = segments(start_nets.get(name, ''))
        new = segments(new_nets.get(name, ''))
        if old == new:
            continue
        rerouted.append(name)
        for layer, kind, shape, extra in old ^ new:
            if kind == 'via':
                for via_layer in via_layers.get(shape, technology_via(shape)):
                    layers.setdefault(via_layer, set()).add(name)
            else:
                layers.setdefault(layer, set()).add(name)
    new_only = sorted(set(new_nets) - set(start_nets))

    lines = [f'start {sys.argv[1]}', f'new   {sys.argv[2]}',
             f'cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}',
             f'nets rerouted {len(rerouted)} (of them new {len(new_only)})',
             f'layers changed {len(layers)}: ' + ' '.join(sorted(layers)), '']
    lines += [f'layer {layer}: {len(names)} nets' for layer, names in sorted(layers.items())]
    lines += ['', 'rerouted nets:'] + [f'  {name}' for name in rerouted]
    for title, names in (('added', added), ('removed', removed), ('moved', moved), ('resized', resized)):
        if names:
            lines += ['', f'cells {title}:'] + [f'  {name}' for name in names]
    open(sys.argv[3], 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:5 + len(layers) + 1]))
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lef_check.py : pin sides, layers and blockages of the abstract
# ------------------------------------------------------------------------------
"""usage: lef_check.py LEF [NETLIST]"""
import fnmatch
import re
import sys

MACRO = "trm"
EDGE_TOLERANCE_UM = 0.001
SUPPLY_LAYER = "M7"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FREE_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]

# Edge and layers of each interface, in the order of the pin table
PIN_RULES = [
    (["host_*"], "west", {"M4", "M6"}),
    (["mem_*"], "east", {"M4", "M6"}),
    (["cmp_*"], "north", {"M5", "M7"}),
    (["reg_*", "clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"], "south", {"M5"}),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"lef_check: fail {message}")


def read_macro(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"lef_check: FAIL cannot read {path}: {error.strerror}")
        sys.exit(1)
    match = re.search(rf"^MACRO {MACRO}\s*$(.*?)^END {MACRO}\s*$", text, re.S | re.M)
    if not match:
        print(f"lef_check: FAIL no macro {MACRO} in {path}")
        sys.exit(1)
    return match.group(1)


def shapes(section):
    """(layer, x0, y0, x1, y1) of every RECT in a PORT or OBS section."""
    result = []
    layer = None
    for line in section.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word not in ("MASK",)][-4:]
            result.append((layer, *numbers))
    return result


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    edges = []
    if abs(x0) < EDGE_TOLERANCE_UM:
        edges.append("west")
    if abs(x1 - width) < EDGE_TOLERANCE_UM:
        edges.append("east")
    if abs(y0) < EDGE_TOLERANCE_UM:
        edges.append("south")
    if abs(y1 - height) < EDGE_TOLERANCE_UM:
        edges.append("north")
    return edges


def rule_of(name):
    base = name.split("[")[0]
    for patterns, edge, layers in PIN_RULES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edge, layers
    return None


def netlist_ports(path):
    """Bit names of the top module's ports, from a flat Verilog netlist."""
    text = open(path).read()
    header = re.search(rf"^module {MACRO}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        print(f"lef_check: FAIL no module {MACRO} in {path}")
        sys.exit(1)
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", header.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    macro = read_macro(sys.argv[1])

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro, re.M)
    if not size:
        print("lef_check: FAIL the macro has no SIZE")
        sys.exit(1)
    width, height = float(size.group(1)), float(size.group(2))

    # Pins
    counts = {}
    supplies = {}
    signal_names = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        use = use.group(1) if use else "SIGNAL"
        rects = shapes(body)
        if not rects:
            fail(f"pin {name} has no shape")
            continue

        if use in ("POWER", "GROUND"):
            supplies[name] = use
            for rect in rects:
                if rect[0] != SUPPLY_LAYER:
                    fail(f"supply pin {name} has a shape on {rect[0]}, not {SUPPLY_LAYER}")
            continue

        signal_names.add(name)
        rule = rule_of(name)
        if rule is None:
            fail(f"pin {name} belongs to no interface")
            continue
        edge, layers = rule
        for rect in rects:
            if rect[0] not in layers:
                fail(f"pin {name} is on {rect[0]}, not on {' or '.join(sorted(layers))}")
            if edge not in edge_of(rect, width, height):
                found = edge_of(rect, width, height)
                fail(f"pin {name} lies {'on the ' + found[0] + ' edge' if found else 'inside the block'}, "
                     f"not on the {edge} edge")
        key = (edge, rects[0][0])
        counts[key] = counts.get(key, 0) + 1

    for use in ("POWER", "GROUND"):
        if use not in supplies.values():
            fail(f"no supply pin with USE {use}")

    # Blockages
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro, re.S | re.M)
    blocked = {}
    for rect in shapes(obstruction.group(1)) if obstruction else []:
        blocked.setdefault(rect[0], []).append(rect)
    for layer in FREE_LAYERS:
        if layer in blocked:
            fail(f"obstruction on {layer}, which the chip grid needs")
    for layer in BLOCKED_LAYERS:
        whole = any(abs(x0) < EDGE_TOLERANCE_UM and abs(y0) < EDGE_TOLERANCE_UM
                    and abs(x1 - width) < EDGE_TOLERANCE_UM and abs(y1 - height) < EDGE_TOLERANCE_UM
                    for _, x0, y0, x1, y1 in blocked.get(layer, []))
        if not whole:
            fail(f"{layer} is not blocked over the whole outline")
    others = sorted(set(blocked) - set(BLOCKED_LAYERS) - set(FREE_LAYERS))

    # Pins against the netlist's ports
    if len(sys.argv) == 3:
        ports = netlist_ports(sys.argv[2])
        for name in sorted(ports - signal_names):
            fail(f"port {name} of the netlist has no pin")
        for name in sorted(signal_names - ports):
            fail(f"pin {name} is no port of the netlist")

    # Summary
    print(f"lef_check: outline {width:g} x {height:g} um, {len(signal_names)} signal pins, "
          f"supplies {', '.join(f'{name} ({use.lower()})' for name, use in sorted(supplies.items()))}")
    for edge in ("west", "east", "north", "south"):
        layers = ", ".join(f"{count} on {layer}" for (side, layer), count in sorted(counts.items()) if side == edge)
        print(f"lef_check: {edge:5} {sum(c for (side, _), c in counts.items() if side == edge):5} pins, {layers}")
    print(f"lef_check: blocked {', '.join(sorted(blocked))}"
          + (f" (implant layers {', '.join(others)} beside the metals)" if others else ""))
    if failures:
        print(f"lef_check: FAIL {len(failures)} faults in {sys.argv[1]}, first: {failures[0]}")
        sys.exit(1)
    print(f"lef_check: PASS every signal pin on its edge and layer, supplies on {SUPPLY_LAYER}, "
          "M1 to M7 blocked, M8 and M9 free")


if __name__ == "__main__":
    main()

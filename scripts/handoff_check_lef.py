"""Hand-off LEF against the interface"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from handoff_lef import LefError, port_bits, read_lef, side_of  # noqa: E402

# Map each interface to its edge
# The groups follow the port budgets of the integration notes and the scan
# ports of the floorplan (Floorplan and clocking, Scan chains). The pin placer
# puts west and east pins on M4 and north and south pins on M5.
EDGES = [
    (r"row_(valid|ready|data)", None, "north"),
    (r"vec_(valid|ready|data)", None, "south"),
    (r"s_axi_\w+", None, "west"),
    (r"fab_in_\w+", None, "west"),
    (r"fab_out_\w+", None, "east"),
    (r"(clk|rst)_\w+", None, "west"),
    (r"scan_en|test_mode", None, "west"),
    (r"scan_(in|out)", range(0, 16), "north"),
    (r"scan_(in|out)", range(16, 32), "south"),
    (r"scan_(in|out)", range(32, 36), "west"),
]
LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
SUPPLY_LAYERS = {"M8", "M9"}
OBSTRUCTION_LAYERS = [f"M{index}" for index in range(1, 8)]


def interface_ports(path):
    """Name, direction and width of each top-level port in the interface's table."""
    try:
        text = open(path).read()
    except OSError:
        return None
    section = re.search(r"^Top-level ports\n-+\n(.*?)^\S[^\n]*\n[-~]+\n", text, re.M | re.S)
    if not section:
        return None
    ports = {}
    for line in section[1].splitlines():
        row = re.match(r"^(\w+)\s+(in|out)\s+(\d+)\b", line)
        if row:
            ports[row[1]] = ("INPUT" if row[2] == "in" else "OUTPUT", int(row[3]))
    return ports


def expected_edge(name):
    port, bit = port_bits(name)
    for pattern, bits, edge in EDGES:
        if re.fullmatch(pattern, port) and (bits is None or bit in bits):
            return edge
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    arguments = parser.parse_args()

    print(f"handoff_check_lef: {arguments.lef} against {arguments.interface}")
    failures = []
    ports = interface_ports(arguments.interface)
    if not ports:
        print(f"FAIL no top-level port table in {arguments.interface}")
        print("HANDOFF_CHECK_LEF FAIL")
        sys.exit(1)
    try:
        size, pins, obstructions = read_lef(arguments.lef)
    except LefError as error:
        print(f"FAIL {error}")
        print("HANDOFF_CHECK_LEF FAIL")
        sys.exit(1)
    print(f"handoff_check_lef: {size[0]} x {size[1]} um, {len(pins)} pins, {len(ports)} ports in the interface")

    # Check each signal bit once, on its edge and layer
    wanted = {}
    for port, (direction, width) in ports.items():
        for bit in range(width):
            wanted[f"{port}[{bit}]" if width > 1 else port] = direction
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(wanted) - set(signals)):
        failures.append(f"{name}: in the interface, not in the LEF")
    for name in sorted(set(signals) - set(wanted)):
        failures.append(f"{name}: in the LEF, not in the interface")
    checked = {}
    for name in sorted(set(wanted) & set(signals)):
        pin = signals[name]
        if pin["direction"] != wanted[name]:
            failures.append(f"{name}: direction {pin['direction']}, the interface says {wanted[name]}")
        if len(pin["shapes"]) != 1:
            failures.append(f"{name}: {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        side = side_of(box, size)[0]
        edge = expected_edge(name)
        if edge is None:
            failures.append(f"{name}: no edge is given for this port")
            continue
        if side != edge:
            failures.append(f"{name}: on the {side} edge, expected {edge}")
        if layer != LAYERS[edge]:
            failures.append(f"{name}: on {layer}, expected {LAYERS[edge]}")
        group = re.sub(r"\[\d+\]$", "", name)
        checked.setdefault((group, edge), 0)
        checked[(group, edge)] += 1
    for (group, edge), count in sorted(checked.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"handoff_check_lef: {group:16} {count:4} pins, {edge}")

    # Check the supply pins are on the mesh layers only
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            failures.append(f"{net}: no {use} pin")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        for layer in sorted(SUPPLY_LAYERS - layers):
            failures.append(f"{net}: no shape on {layer}")
        for layer in sorted(layers - SUPPLY_LAYERS):
            failures.append(f"{net}: shape on {layer}, outside the mesh layers")
        counts = ", ".join(f"{sum(1 for shape in pin['shapes'] if shape[0] == layer)} on {layer}" for layer in sorted(layers))
        print(f"handoff_check_lef: {net} {counts}")

    # Require obstructions below the mesh and none on it
    for layer in OBSTRUCTION_LAYERS:
        if not obstructions.get(layer):
            failures.append(f"no obstruction on {layer}")
    for layer in sorted(SUPPLY_LAYERS & set(obstructions)):
        failures.append(f"obstruction on {layer}, which would cover the supply pins")
    print(f"handoff_check_lef: obstructions on {', '.join(sorted(obstructions, key=lambda name: (len(name), name)))}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"handoff_check_lef: {len(failures)} faults")
        print("HANDOFF_CHECK_LEF FAIL")
        sys.exit(1)
    print("HANDOFF_CHECK_LEF PASS")


main()

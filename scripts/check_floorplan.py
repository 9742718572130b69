"""Floorplan and scan check"""

# Run with: openroad -python -no_splash -exit scripts/check_floorplan.py
#   --level svd_slice|limpkin_svd --database PLACED.odb [--config CONFIG.mk]
#   [--pending signoff/pending]

import argparse
import re
import sys

import odb

FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
BUFFER = re.compile(r"^(BUF|INV|HB\d)")
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

# Slice targets from the floorplan document
SLICE = {
    "aspect": (1.55, 1.65),
    "utilization": (0.45, 0.65),
    "band_um": 45.0,
    "channel_um": (20.0, 24.0),
    "macros": [("vector_ram0", "MY"), ("vector_ram1", "R0"), ("vector_ram2", "MY"),
               ("factor_ram0", "R0"), ("factor_ram1", "MY")],
    "sides": [(r".*", "east")],
    "top_layer": "M5",
    "clock_layer": "M4",
    "chains": 8,
}

# Top targets from the floorplan document
TOP = {
    "utilization": (0.0, 0.90),
    "channel_um": (8.0, 12.0),
    "slices": {"u_slice0": ("R0", "north", "west"), "u_slice1": ("MY", "north", "east"),
               "u_slice2": ("R0", "south", "west"), "u_slice3": ("MY", "south", "east")},
    "sides": [(r"^row_", "north"), (r"^vec_", "south"), (r"^s_axi_", "west"), (r"^fab_in_", "west"),
              (r"^fab_out_", "east"), (r"^(clk|rst)_", "west"),
              (r"^scan_(in|out)\[([0-9]|1[0-5])\]$", "north"), (r"^scan_(in|out)\[(1[6-9]|2[0-9]|3[01])\]$", "south"),
              (r"^(scan_|test_mode)", "west")],
    "top_layer": "M7",
    "clock_layer": "M6",
    "supply_layers": ("M8", "M9"),
    "chains": 36,
}


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.listed = 0
        self.used = set()

    def item(self, name, good, detail):
        key = f"check_floorplan/{self.level}/{name}"
        listed = key in self.pending
        if listed:
            self.used.add(key)
        if good and listed:
            self.failed += 1
            print(f"FAIL  {name}: {detail} (passes, so remove its row {key} from the pending list)")
        elif good:
            self.passed += 1
            print(f"PASS  {name}: {detail}")
        elif listed:
            self.listed += 1
            print(f"MISS  {name}: {detail} (listed: {self.pending[key]})")
        else:
            self.failed += 1
            print(f"FAIL  {name}: {detail}")
        sys.stdout.flush()


def read_pending(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        parts = line.split(None, 1)
        if parts and not line.startswith("#"):
            rows[parts[0]] = parts[1] if len(parts) > 1 else ""
    return rows


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def edge_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_pins(report, block, sides, top_layer_number):
    die = block.getDieArea()
    wrong, high, unplaced = [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((edge for pattern, edge in sides if re.search(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins:
            unplaced.append(name)
            continue
        for pin in pins:
            for box in pin.getBoxes():
                if edge_of(box, die) != side:
                    wrong.append(f"{name} on {edge_of(box, die)}")
                if box.getTechLayer().getRoutingLevel() > top_layer_number:
                    high.append(f"{name} on {box.getTechLayer().getName()}")
    report.item("pins/placed", not unplaced, f"{len(unplaced)} signal ports without a pin" + (f": {unplaced[:3]}" if unplaced else ""))
    report.item("pins/sides", not wrong, f"{len(wrong)} pins off their edge" + (f": {wrong[:3]}" if wrong else ""))
    report.item("pins/layers", not high, f"{len(high)} pins above the top routing layer" + (f": {high[:3]}" if high else ""))


def check_layers(report, tech, settings, target, clock_target):
    top = settings.get("MAX_ROUTING_LAYER")
    clock = settings.get("MIN_CLK_ROUTING_LAYER")
    report.item("layers/signal", top == target, f"MAX_ROUTING_LAYER is {top}, the plan's top layer {target}")
    report.item("layers/clock", clock == clock_target, f"MIN_CLK_ROUTING_LAYER is {clock}, expected {clock_target}")
    return tech.findLayer(target).getRoutingLevel()


def check_halos(report, block, halo_um):
    """Rows keep out of every macro's halo, so no cell can be legalized there."""
    dbu = block.getDbUnitsPerMicron()
    halo = int(halo_um * dbu) - 1
    macros = [(inst.getName(), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    crossing = []
    for row in block.getRows():
        box = row.getBBox()
        for name, macro in macros:
            if (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax() and
                    box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()):
                crossing.append(f"{row.getName()} at {name}")
    report.item("macros/keepout", not crossing and halo > 0,
                f"{len(crossing)} rows within {halo_um} um of a macro" + (f": {crossing[:3]}" if crossing else ""))


def utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().isFiller())
    return used / core_area


def next_link(net):
    """The next chain element after a net: searched breadth first through buffers, since repair
    buffers a flop's output for its functional loads as well as for the chain."""
    queue, seen = [(net, 0)], set()
    while queue:
        net, depth = queue.pop(0)
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for out in net.getBTerms():
            if out.getName().startswith("scan_out"):
                return ("port", out.getName())
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SI" and FLOP.search(inst.getMaster().getName()):
                return ("flop", inst)
            if inst.getMaster().isBlock() and pin.startswith("scan_in"):
                return ("block", inst.findITerm(pin.replace("scan_in", "scan_out")))
        if depth < 64:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if BUFFER.search(inst.getMaster().getName()) and iterm.isInputSignal():
                    queue += [(term.getNet(), depth + 1) for term in inst.getITerms() if term.isOutputSignal()]
    return None


def trace_chains(block):
    """Each scan_in port followed through scan flops, buffers and hardened blocks to a scan_out port."""
    flops = [inst for inst in block.getInsts() if FLOP.search(inst.getMaster().getName())]
    on_chain = set()
    chains = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        net, length, end, seen = bterm.getNet(), 0, None, set()
        while net is not None and end is None:
            link = next_link(net)
            if link is None:
                break
            kind, item = link
            if kind == "port":
                end = item
            elif kind == "flop":
                if item.getName() in seen:
                    break
                seen.add(item.getName())
                on_chain.add(item.getName())
                length += 1
                output = item.findITerm("QN") or item.findITerm("Q")
                net = output.getNet()
            else:
                length += 1
                net = item.getNet() if item else None
        if end is not None and length > 0:
            chains.append((bterm.getName(), end, length))
    return chains, len(flops), len(on_chain)


def check_scan(report, block, wanted):
    chains, flops, covered = trace_chains(block)
    if covered == 0:
        report.item("scan/chains", False, f"chains are not stitched yet: {len(chains)} of {wanted} chains reach scan_out, "
                    f"all through hardened blocks, and none of the {flops} flops is on a chain")
        return
    report.item("scan/chains", len(chains) == wanted, f"{len(chains)} of {wanted} chains from scan_in to scan_out")
    report.item("scan/coverage", covered == flops, f"{covered} of {flops} flops on a chain")


def check_slice(report, block, tech, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width, height = core.dx() / dbu, core.dy() / dbu
    low, high = SLICE["aspect"]
    report.item("outline/aspect", low <= width / height <= high, f"core {width:.1f} x {height:.1f} um, ratio {width / height:.2f}")
    fill = utilization(block)
    low, high = SLICE["utilization"]
    report.item("outline/utilization", low <= fill <= high, f"{fill:.1%} of the core, target {low:.0%} to {high:.0%}")

    # Check the macro row along the north edge
    rams = {}
    for inst in block.getInsts():
        match = re.search(r"(vector_ram\d|factor_ram\d)", inst.getName())
        if inst.getMaster().isBlock() and match:
            rams[match[1]] = inst
    missing = [name for name, _ in SLICE["macros"] if name not in rams]
    report.item("macros/found", not missing, f"{len(rams)} of 5 SRAMs" + (f", missing {missing}" if missing else ""))
    if missing:
        return
    wrong = [f"{name} {rams[name].getOrient()}" for name, orient in SLICE["macros"] if rams[name].getOrient() != orient]
    report.item("macros/orientation", not wrong, f"{len(wrong)} SRAMs turned wrong" + (f": {wrong}" if wrong else ""))
    order = sorted(rams, key=lambda name: rams[name].getBBox().xMin())
    report.item("macros/order", order == [name for name, _ in SLICE["macros"]], f"west to east: {' '.join(order)}")
    north = [name for name in rams if (core.yMax() - rams[name].getBBox().yMax()) / dbu > 2.0]
    report.item("macros/north", not north, f"{len(north)} SRAMs away from the north edge" + (f": {north}" if north else ""))
    band = (min(rams[name].getBBox().yMin() for name in rams) - core.yMin()) / dbu
    report.item("macros/band", band >= SLICE["band_um"], f"band under the SRAMs {band:.1f} um, at least {SLICE['band_um']} um")
    low, high = SLICE["channel_um"]
    channels = []
    for left, right in zip(order, order[1:]):
        gap = (rams[right].getBBox().xMin() - rams[left].getBBox().xMax()) / dbu
        if rams[left].getOrient() == "MY" and rams[right].getOrient() == "R0":
            channels.append(gap)
    report.item("macros/channels", len(channels) == 2 and all(low <= gap <= high for gap in channels),
                f"shared pin channels {', '.join(f'{gap:.1f}' for gap in channels)} um, target {low} to {high} um")


def check_top(report, block, tech, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    middle_x, middle_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
    fill = utilization(block)
    report.item("outline/utilization", fill <= TOP["utilization"][1], f"{fill:.1%} of the core")

    # Check the 2x2 slice array, pin edges inward
    slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "svd_slice"}
    report.item("macros/found", sorted(slices) == sorted(TOP["slices"]), f"slices {sorted(slices)}")
    if sorted(slices) != sorted(TOP["slices"]):
        return
    wrong = []
    for name, (orient, row, column) in TOP["slices"].items():
        box = slices[name].getBBox()
        where_row = "north" if (box.yMin() + box.yMax()) / 2 > middle_y else "south"
        where_column = "east" if (box.xMin() + box.xMax()) / 2 > middle_x else "west"
        if (slices[name].getOrient(), where_row, where_column) != (orient, row, column):
            wrong.append(f"{name} {slices[name].getOrient()} {where_row}-{where_column}")
    report.item("macros/orientation", not wrong, f"{len(wrong)} slices misplaced or turned" + (f": {wrong}" if wrong else ""))
    channel = (slices["u_slice0"].getBBox().yMin() - slices["u_slice2"].getBBox().yMax()) / dbu
    low, high = TOP["channel_um"]
    report.item("macros/channel", low <= channel <= high, f"horizontal channel {channel:.2f} um, target {low} to {high} um")

    # Check the intake SRAMs in the column's north half
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
    column = (slices["u_slice0"].getBBox().xMax(), slices["u_slice1"].getBBox().xMin())
    good = [ram for ram in rams if column[0] <= ram.getBBox().xMin() and ram.getBBox().xMax() <= column[1]
            and ram.getBBox().yMin() > middle_y]
    report.item("macros/intake", len(rams) == 2 and len(good) == 2, f"{len(good)} of {len(rams)} intake SRAMs in the column's north half")

    # Check the fabric stages in their channel halves
    for stage, half in (("west_", "west"), ("out_", "east")):
        cells = [inst for inst in block.getInsts() if re.match(rf"u_fab_pipe[./]{stage}", inst.getName())]
        outside = [inst for inst in cells if (inst.getBBox().xMin() < middle_x) != (half == "west")
                   or abs((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 - middle_y) > channel * dbu / 2]
        report.item(f"fabric/{half}_stage", cells and not outside, f"{len(cells) - len(outside)} of {len(cells)} cells in the {half} half of the channel")

    # Check the supply mesh reaches M8 and M9
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        layers.add(box.getTechLayer().getName())
    missing = [layer for layer in TOP["supply_layers"] if layer not in layers]
    report.item("layers/supply", not missing, f"supply wires on {' '.join(sorted(layers))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["svd_slice", "limpkin_svd"])
    parser.add_argument("--database", required=True)
    parser.add_argument("--config")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    target = SLICE if args.level == "svd_slice" else TOP

    print(f"check_floorplan: {args.level} on {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    settings = read_config(args.config or f"flow/{args.level}/config.mk")
    report = Report(args.level, read_pending(args.pending))

    top_layer = check_layers(report, tech, settings, target["top_layer"], target["clock_layer"])
    check_pins(report, block, target["sides"], top_layer)
    halo = settings.get("MACRO_PLACE_HALO", "0").split()[0]
    check_halos(report, block, float(halo))
    if args.level == "svd_slice":
        check_slice(report, block, tech, settings)
    else:
        check_top(report, block, tech, settings)
    check_scan(report, block, target["chains"])

    print(f"check_floorplan: {report.listed} misses on the pending list")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()

#!/usr/bin/env python3
"""Control outputs after reset, four-state"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = Path(FLOW_HOME) / "platforms/asap7/verilog/stdcell"
TOP_NETLIST = "build/limpkin_svd/results/asap7/limpkin_svd/base/1_2_yosys.v"
SLICE_NETLIST = "build/svd_slice/results/asap7/svd_slice/base/1_2_yosys.v"
BENCH = "tests/reset_x/reset_x_tb.sv"

# Leave out outputs that carry data or scan shift data
EXCLUDED = {
    "vec_data": "data, qualified by vec_valid",
    "s_axi_rdata": "data, qualified by s_axi_rvalid",
    "fab_out_data": "data, qualified by fab_out_valid",
    "scan_out": "scan shift data, defined only after a shift with scan_en high",
}

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "always", "initial"}


def fail(message):
    print(f"reset_x: {message}")
    print("RESET_X FAIL")
    sys.exit(1)


def read(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def table_rows(text, heading):
    """Rows of the first simple table under a section heading, as lists of columns"""
    lines = text.splitlines()
    try:
        start = next(i for i, line in enumerate(lines)
                     if line.strip() == heading and i + 1 < len(lines) and set(lines[i + 1].strip()) <= set("-~=^"))
    except StopIteration:
        fail(f"section '{heading}' not found")
    borders = [i for i in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip())]
    if len(borders) < 3:
        fail(f"no table under '{heading}'")
    border = lines[borders[0]]
    edges = [match.span() for match in re.finditer(r"=+", border)]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        columns = []
        for number, (left, right) in enumerate(edges):
            end = len(line) if number == len(edges) - 1 else edges[number + 1][0]
            columns.append(line[left:end].strip())
        if columns[0]:
            rows.append(columns)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], columns)]
    return rows


def control_outputs(interface):
    """Every output port of the top that is neither data nor scan, with its clock"""
    controls = {}
    for row in table_rows(read(interface, "interface document"), "Top-level ports"):
        if len(row) < 4 or row[1] not in ("in", "out"):
            fail(f"cannot parse the port row '{' '.join(row)}' in {interface}")
        name, direction, clock = row[0], row[1], row[3]
        if direction != "out":
            continue
        if name in EXCLUDED:
            print(f"reset_x: {name} left out ({EXCLUDED[name]})")
            continue
        if not clock.startswith("clk_"):
            fail(f"output {name} has no clock in {interface}")
        controls.setdefault(clock, []).append(name)
    if not controls:
        fail(f"no control outputs found in {interface}")
    return controls


def reset_lengths(specification):
    lengths = {}
    for row in table_rows(read(specification, "specification"), "Resets"):
        match = re.search(r"(\d+)\s+(clk_\w+)\s+cycles", row[-1])
        if not row[0].startswith("rst_") or not match:
            fail(f"cannot parse the reset row '{' '.join(row)}' in {specification}")
        lengths[match[2]] = int(match[1])
    for clock in ("clk_core", "clk_reg", "clk_fab"):
        if clock not in lengths:
            fail(f"no minimum reset length for {clock} in {specification}")
    return lengths


def split_blocks(text, keyword):
    """Named module or primitive blocks of a Verilog file"""
    pattern = re.compile(rf"^{keyword}\s+(\w+)\b.*?^end{keyword}\b", re.M | re.S)
    return {match[1]: match[0] for match in pattern.finditer(text)}


def untimed(source):
    """A kit model without its specify block, its delayed copies of the pins tied to the pins"""
    # Tie the delayed pin copies to the pins
    # The kit's functions read delayed copies of the pins that only the timing
    # checks drive. Icarus leaves them floating, and every flop would stay
    # unknown.
    source = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source, flags=re.M | re.S)
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", source)))
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    return re.sub(r"^endmodule\b", ties + "endmodule", source, count=1, flags=re.M)


def write_cells(netlists, models_dir, path):
    """Kit models for every cell flavor that the netlists use, renamed from RVT"""
    used = set()
    defined = set()
    for text in netlists:
        used |= {cell for cell, _ in CELL.findall(text)} - KEYWORDS
        defined |= set(re.findall(r"^module\s+(\w+)", text, re.M))
    used -= defined

    kit_modules, primitives = {}, {}
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        fail(f"no ASAP7 cell models in {KIT_MODELS}")
    for kit_file in files:
        text = kit_file.read_text(errors="replace")
        kit_modules.update(split_blocks(text, "module"))
        primitives.update(split_blocks(text, "primitive"))
    own_modules = {}
    for model in sorted(Path(models_dir).glob("*.sv")):
        own_modules.update(split_blocks(model.read_text(), "module"))

    # Take each cell from the bench models first, then from the kit
    parts = ["`timescale 1ns/10ps", *primitives.values()]
    missing = []
    for cell in sorted(used):
        match = KIT_CELL.match(cell)
        rvt = f"{match[1]}_ASAP7_75t_R" if match else cell
        if rvt in own_modules:
            source = own_modules[rvt]
        elif rvt in kit_modules:
            source = kit_modules[rvt]
        elif PHYSICAL.match(cell):
            parts.append(f"module {cell};\nendmodule")
            continue
        else:
            missing.append(cell)
            continue
        parts.append(untimed(re.sub(rf"\b{rvt}\b", cell, source, count=1)))
    if missing:
        fail(f"no simulation model for {len(missing)} cells: {' '.join(missing[:8])}")
    Path(path).write_text("// Generated by scripts/reset_x.py from the ASAP7 cell models and tb/models\n"
                          + "\n\n".join(parts) + "\n")
    return len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=TOP_NETLIST)
    parser.add_argument("--slice-netlist", default=SLICE_NETLIST)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--work", default="build/reset_x")
    parser.add_argument("--check-cycles", type=int, default=1200,
                        help="cycles of each clock checked after reset, enough to see the post-reset clear end")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"reset_x: {shutil.which('iverilog')}: {version[0] if version else 'unknown version'}")

    # Read the checked outputs and the reset lengths from the documents
    controls = control_outputs(args.interface)
    lengths = reset_lengths(args.specification)
    for clock, names in controls.items():
        print(f"reset_x: {clock} control outputs: {' '.join(names)}")
    print("reset_x: minimum reset lengths: " + ", ".join(f"{count} {clock} cycles" for clock, count in lengths.items()))

    # Write the cell models for the netlists
    print(f"reset_x: simulating the netlists {args.top_netlist} and {args.slice_netlist}")
    netlists = [read(args.top_netlist, "top netlist"), read(args.slice_netlist, "slice netlist")]
    if not re.search(r"^module\s+limpkin_svd\b", netlists[0], re.M):
        fail(f"{args.top_netlist} has no module limpkin_svd")
    if not re.search(r"^module\s+svd_slice\b", netlists[1], re.M):
        fail(f"{args.slice_netlist} has no module svd_slice")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cells.v"
    count = write_cells(netlists, args.models, cells)
    print(f"reset_x: {count} cell types written to {cells}")

    # Compile the bench
    program = work / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "reset_x_tb",
               args.bench, str(cells), args.slice_netlist, args.top_netlist]
    print("reset_x: compiling")
    sys.stdout.flush()
    result = subprocess.run(command, capture_output=True, text=True)
    messages = (result.stdout + result.stderr).splitlines()
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not program.is_file():
        print("\n".join(messages[:20]))
        fail(f"iverilog failed (exit {result.returncode}), log in {work / 'compile.log'}")

    # Run the simulation
    plusargs = [f"+core_reset_cycles={lengths['clk_core']}", f"+reg_reset_cycles={lengths['clk_reg']}",
                f"+fab_reset_cycles={lengths['clk_fab']}", f"+check_cycles={args.check_cycles}"]
    print("reset_x: simulating " + " ".join(plusargs))
    sys.stdout.flush()
    output = []
    with subprocess.Popen(["vvp", "-n", str(program), *plusargs], stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            print(line, end="")
            sys.stdout.flush()
            output.append(line.rstrip("\n"))
    (work / "simulate.log").write_text("\n".join(output) + "\n")
    if process.returncode != 0:
        fail(f"vvp failed (exit {process.returncode})")

    # Match the bench's list to the interface document
    checked = {}
    for line in output:
        match = re.match(r"reset_x: checking (clk_\w+): (.*)", line)
        if match:
            checked[match[1]] = match[2].split()
    if {clock: sorted(names) for clock, names in checked.items()} != \
            {clock: sorted(names) for clock, names in controls.items()}:
        fail(f"the bench checks {checked}, the interface document lists {controls}")

    verdict = [line for line in output if line.startswith("RESET_X ")]
    if verdict != ["RESET_X PASS"]:
        if not verdict:
            fail("the simulation ended without a verdict")
        sys.exit(1)
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Scaled Liberty copies for the timing model"""

# Run with: handoff_liberty.py --early E --late L --voltage V --temperature T --out FOLDER LIBERTY...

import argparse
import gzip
import pathlib
import re
import sys


def fail(message):
    print(f"handoff_liberty: {message}")
    print("HANDOFF_LIBERTY FAIL")
    sys.exit(1)


# Add process scaling for the early and late factors
# write_timing_model ignores the SDC's derates, so the derates that the model
# must contain go into copies of the cell libraries. Each copy gets a process
# scale factor on its cell delays, chosen so that the operating condition
# "fresh" (process 1) gives the early factor and "aged" (process 2) the late
# one. Slews and timing checks keep their own values, as under
# set_timing_derate -cell_delay.
def scaled(text, early, late, voltage, temperature):
    header = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text, re.M)
    nominal = re.search(r"^(\s*)nom_process\s*:\s*[\d.]+\s*;", text, re.M)
    if not header or not nominal:
        fail("no library header or nom_process")
    if re.search(r"^\s*k_process_cell_", text, re.M):
        fail(f"{header[1]} has scale factors of its own")

    # Solve 1 + k (process - nominal) for early at 1 and late at 2
    factor = late - early
    if abs(factor) < 1e-9 and abs(early - 1.0) > 1e-9:
        fail(f"equal early and late factors other than 1 ({early}) can't be expressed")
    nominal_process = 1.0 - (early - 1.0) / factor if abs(factor) >= 1e-9 else 1.0
    indent = nominal[1]
    lines = [f"{indent}nom_process : {nominal_process:.6f};"]
    for edge in ("rise", "fall"):
        lines.append(f"{indent}k_process_cell_{edge} : {factor:.6f};")
    for name, process in (("fresh", 1.0), ("aged", 2.0)):
        lines.append(f"{indent}operating_conditions ({name}) {{")
        lines.append(f"{indent}  process : {process};")
        lines.append(f"{indent}  temperature : {temperature};")
        lines.append(f"{indent}  voltage : {voltage};")
        lines.append(f"{indent}}}")
    text = text[:nominal.start()] + "\n".join(lines) + text[nominal.end():]
    return text, header[1], factor, nominal_process


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--temperature", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for source in map(pathlib.Path, arguments.libraries):
        if not source.is_file():
            fail(f"{source} is missing")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt", errors="replace") as handle:
            text = handle.read()
        text, name, factor, nominal_process = scaled(text, arguments.early, arguments.late,
                                                     arguments.voltage, arguments.temperature)
        target = folder / source.name.removesuffix(".gz")
        target.write_text(text)
        print(f"handoff_liberty: {name} k_process_cell {factor:.4f} nom_process {nominal_process:.4f} -> {target}")


main()

"""Placeholder abstract of svd_slice"""

# Run from the project root with: placeholder_lef.py rtl/svd_slice.sv OUTPUT.lef

import re
import sys

# Match the planned slice size
# The placeholder lets the top floorplan be developed before the slice
# abstract exists. It is written under build/ and never committed.
WIDTH = 207.36
HEIGHT = 129.6
PIN_LAYER = "M4"
PIN_PITCH = 0.192
STRAP_PITCH = 10.8


def ports(rtl_path):
    text = open(rtl_path).read()
    parameters = {name: int(value) for name, value in
                  re.findall(r"(\w+)\s*=\s*(\d+)", open("rtl/svd_pkg.sv").read())}
    header = text[text.index("module svd_slice"):text.index(");")]
    found = []
    for direction, msb, lsb, name in re.findall(
            r"(input|output)\s+logic\s*(?:\[([^:\]]+):(\d+)\])?\s*(\w+)", header):
        if msb:
            expression = re.sub(r"\w+", lambda word: str(parameters.get(word[0], word[0])), msb)
            top = eval(expression)
            found += [(direction, f"{name}[{bit}]") for bit in range(int(lsb), top + 1)]
        else:
            found.append((direction, name))
    return found


def main():
    rtl_path, out_path = sys.argv[1], sys.argv[2]
    pins = ports(rtl_path)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "MACRO svd_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]

    # Spread signal pins over the east edge
    step = min(PIN_PITCH * 2, (HEIGHT - 4.0) / len(pins))
    step = int(step / 0.048) * 0.048
    for index, (direction, name) in enumerate(pins):
        y = 2.0 + index * step
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;",
                  "    PORT", f"      LAYER {PIN_LAYER} ;",
                  f"        RECT {WIDTH - 0.4:.3f} {y:.3f} {WIDTH:.3f} {y + 0.024:.3f} ;",
                  "    END", f"  END {name}"]

    # Draw supply straps on M5
    for net, offset in (("VDD", 2.0), ("VSS", 2.0 + STRAP_PITCH / 2)):
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        x = offset
        while x + 0.5 < WIDTH - 1.0:
            lines.append(f"        RECT {x:.3f} 0.500 {x + 0.5:.3f} {HEIGHT - 0.5:.3f} ;")
            x += STRAP_PITCH
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS", "    LAYER M1 ;", f"      RECT 0 0 {WIDTH:.3f} {HEIGHT:.3f} ;",
              "    LAYER M2 ;", f"      RECT 0 0 {WIDTH:.3f} {HEIGHT:.3f} ;",
              "    LAYER M3 ;", f"      RECT 0 0 {WIDTH:.3f} {HEIGHT:.3f} ;",
              "    LAYER M4 ;", f"      RECT 0 0 {WIDTH - 0.5:.3f} {HEIGHT:.3f} ;",
              "    LAYER M5 ;", f"      RECT 0 0 {WIDTH:.3f} {HEIGHT:.3f} ;",
              "  END", "END svd_slice", "END LIBRARY"]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"placeholder svd_slice LEF: {len(pins)} pins, {WIDTH} x {HEIGHT} um, {out_path}")


if __name__ == "__main__":
    main()

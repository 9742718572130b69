"""LEF abstract reader for the hand-off checks"""

import re


class LefError(Exception):
    pass


def read_lef(path, macro="limpkin_svd"):
    """The macro's size, its pins (direction, use, shapes by layer) and its obstruction layers."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"{path} is missing") from error
    size = None
    pins = {}
    obstructions = {}
    in_macro = False
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            in_macro = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError as error:
                raise LefError(f"{path}:{number}: unreadable RECT") from error
            if in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    if size is None:
        raise LefError(f"{path} has no MACRO {macro} with a SIZE")
    return size, pins, obstructions


def side_of(box, size):
    """The die edge nearest to the middle of a shape."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
    return min(distances, key=distances.get), x, y


def port_bits(name):
    """A pin name split into the port and its bit, if any."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)

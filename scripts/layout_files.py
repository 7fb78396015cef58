"""Readers for the flow's settings file, LEF macros and DEF layouts."""

import re


class ReadError(Exception):
    pass


ASSIGNMENT = re.compile(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")


def read_config(path):
    """Settings of a make file made of assignments and comments only."""
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = ASSIGNMENT.match(line)
        if not match:
            raise ReadError(f"{path}:{number}: unparsed line: {line}")
        name, operator, value = match.groups()
        value = " ".join(value.split())
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        elif operator != "?=" or name not in settings:
            settings[name] = value
    return settings


def number_setting(settings, name):
    if name not in settings:
        raise ReadError(f"setting {name} is missing")
    try:
        return float(settings[name])
    except ValueError:
        raise ReadError(f"setting {name} is not a number: {settings[name]}")


def read_lefs(paths):
    """Macro sizes, classes and pin directions."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def plain(name):
    return name.replace("\\", "")


def statements(lines):
    text = " ".join(lines)
    return [part.split() for part in text.split(";") if part.strip()]


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, nets=True):
    """Die, rows, blockages, components, pins and (optionally) net connections of a DEF file."""
    layout = {"units": None, "die": None, "rows": [], "blockages": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    parse_section(layout, section, statements(body))
                    section, body = None, []
                else:
                    body.append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES") or (words[0] == "NETS" and nets):
                section = words[0]
            elif words[0] == "NETS":
                section = "SKIP"
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS" and section == "SKIP":
                section = None
            elif words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                layout["die"] = tuple(values[:4])
            elif words[0] == "ROW":
                layout["rows"].append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
    if layout["units"] is None or layout["die"] is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    return layout


def rectangles(words):
    """Every RECT ( x y ) ( x y ) of a statement, lower left corner first."""
    found = []
    for index, word in enumerate(words):
        if word == "RECT":
            values = [int(value) for value in words[index + 1:index + 9] if value.lstrip("-").isdigit()]
            if len(values) != 4:
                raise ReadError(f"unparsed rectangle: {' '.join(words[index:index + 9])}")
            found.append((min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
    return found


def pin_box(entry, shape):
    """Pin shape moved to the pin's location and turned to its orientation."""
    turn = ORIENTATIONS.get(entry["orient"])
    if turn is None:
        raise ReadError(f"pin orientation {entry['orient']} is not a DEF orientation")
    corners = [turn(shape[0], shape[1]), turn(shape[2], shape[3])]
    xs = [entry["x"] + corner[0] for corner in corners]
    ys = [entry["y"] + corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_section(layout, section, items):
    if section == "SKIP":
        return
    for words in items:
        if words[0] != "-":
            raise ReadError(f"unparsed {section} entry: {' '.join(words[:6])}")
        if section == "BLOCKAGES":
            layout["blockages"].append({"kind": words[1], "soft": "SOFT" in words, "partial": "PARTIAL" in words,
                                        "rects": rectangles(words)})
            continue
        name = plain(words[1])
        if section == "COMPONENTS":
            entry = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": "N", "halo": None,
                     "soft_halo": False}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    entry["status"] = word
                    entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
                    entry["orient"] = words[index + 5]
                elif word == "HALO":
                    values = words[index + 1:index + 6]
                    entry["soft_halo"] = values[0] == "SOFT"
                    entry["halo"] = tuple(int(value) for value in values[entry["soft_halo"]:][:4])
            layout["components"][name] = entry
        elif section == "PINS":
            entry = {"direction": None, "use": None, "layer": None, "x": None, "y": None, "orient": None, "box": None}
            shape = None
            for index, word in enumerate(words):
                if word in ("DIRECTION", "USE"):
                    entry[word.lower()] = words[index + 1]
                elif word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    start = words.index("(", index) if "(" in words[index:] else len(words)
                    values = [int(value) for value in words[start:start + 8] if value.lstrip("-").isdigit()]
                    shape = tuple(values) if len(values) == 4 else None
                elif word in ("PLACED", "FIXED") and entry["x"] is None:
                    entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
                    entry["orient"] = words[index + 5]
            if entry["x"] is not None and shape is not None:
                entry["box"] = pin_box(entry, shape)
            layout["pins"][name] = entry
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((plain(words[index + 1]), plain(words[index + 2])))
                index += 4
            layout["nets"][name] = connections

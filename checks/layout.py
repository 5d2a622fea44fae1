"""DEF and LEF readers for the layout checks."""

import re

ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?\s*;\s*$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNPLACED = re.compile(r"\+\s+UNPLACED\b")


class LayoutError(Exception):
    pass


def read_def(path):
    """Units, die, rows and components of a DEF."""
    units = None
    die = None
    rows = []
    components = []
    expected = None
    in_components = False
    pending = ""
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if in_components:
            if words[:2] == ["END", "COMPONENTS"]:
                if pending.strip():
                    raise LayoutError(f"{path}:{number}: component statement without ';' before END")
                in_components = False
                continue
            pending += line
            if ";" not in line:
                continue
            statement, pending = pending.split(";", 1)[0].strip(), ""
            match = COMPONENT.match(statement)
            if not match:
                raise LayoutError(f"{path}:{number}: unparsed component: {statement[:100]}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if not place and not UNPLACED.search(rest) and "+" in rest.replace("+ SOURCE", ""):
                raise LayoutError(f"{path}:{number}: unparsed placement of {name}: {rest.strip()[:80]}")
            components.append({
                "name": name, "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            })
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise LayoutError(f"{path}:{number}: only rectangular die areas are read: {line.strip()}")
            die = tuple(numbers)
        elif words[:1] == ["ROW"]:
            match = ROW.match(line.strip())
            if not match:
                raise LayoutError(f"{path}:{number}: unparsed row: {line.strip()}")
            site, x, y, across, up, step_x, step_y = match.groups()
            rows.append((site, int(x), int(y), int(across), int(up), int(step_x or 0), int(step_y or 0)))
        elif words[:1] == ["COMPONENTS"]:
            expected = int(words[1])
            in_components = True
    if units is None:
        raise LayoutError(f"{path} has no UNITS DISTANCE MICRONS")
    if die is None:
        raise LayoutError(f"{path} has no DIEAREA")
    if expected is None:
        raise LayoutError(f"{path} has no COMPONENTS section")
    if in_components:
        raise LayoutError(f"{path} ends inside its COMPONENTS section")
    if expected != len(components):
        raise LayoutError(f"{path} announces {expected} components but lists {len(components)}")
    return {"units": units, "die": die, "rows": rows, "components": components}


def read_lef(paths):
    """Sizes of macros and sites, in microns."""
    sizes = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                kind, name = words
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                kind = name = None
            elif words[:1] == ["SIZE"] and kind:
                if len(words) < 4 or words[2] != "BY":
                    raise LayoutError(f"{path}:{number}: unparsed size: {line.strip()}")
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[name] = size
    if not sizes:
        raise LayoutError("no MACRO sizes in " + " ".join(paths))
    return sizes, sites


PIN_START = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b")
PIN_USE = re.compile(r"\+\s+USE\s+(\S+)")


def read_pins(path):
    """Units, die and the pins of a DEF, each with its layer and shapes in place."""
    units = None
    die = None
    pins = {}
    expected = None
    in_pins = False
    pending = ""
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if in_pins:
            if words[:2] == ["END", "PINS"]:
                if pending.strip():
                    raise LayoutError(f"{path}:{number}: pin statement without ';' before END")
                in_pins = False
                break
            pending += line
            if ";" not in line:
                continue
            statement, pending = pending.split(";", 1)[0].strip(), ""
            start = PIN_START.match(statement)
            shapes = PIN_LAYER.findall(statement)
            place = PIN_PLACEMENT.search(statement)
            if not start or not shapes or not place:
                raise LayoutError(f"{path}:{number}: unparsed pin: {statement[:100]}")
            x, y = int(place.group(2)), int(place.group(3))
            use = PIN_USE.search(statement)
            pins[start.group(1)] = {
                "name": start.group(1), "use": use.group(1) if use else "SIGNAL",
                "layers": sorted({layer for layer, *_ in shapes}),
                "boxes": sorted((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1))
                                for layer, x0, y0, x1, y1 in shapes),
            }
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise LayoutError(f"{path}:{number}: only rectangular die areas are read: {line.strip()}")
            die = tuple(numbers)
        elif words[:1] == ["PINS"]:
            expected = int(words[1])
            in_pins = True
    if units is None:
        raise LayoutError(f"{path} has no UNITS DISTANCE MICRONS")
    if die is None:
        raise LayoutError(f"{path} has no DIEAREA")
    if expected is None:
        raise LayoutError(f"{path} has no PINS section")
    if in_pins:
        raise LayoutError(f"{path} ends inside its PINS section")
    if expected != len(pins):
        raise LayoutError(f"{path} announces {expected} pins but lists {len(pins)}")
    return {"units": units, "die": die, "pins": pins}

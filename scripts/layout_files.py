"""Readers for the DEF and LEF files that the layout checks take."""

import re
import sys


class LayoutError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def _statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    return text


class Lef:
    """Macro sizes, classes and pin layers from one or more LEF files."""

    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.pins = {}
        self.sites = {}
        for path in paths:
            self._read(path)
        if not self.sizes:
            raise LayoutError(f"no macros in {' '.join(paths)}")

    def _read(self, path):
        macro = None
        pin = None
        site = None
        for line in _statements(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    self.sizes[macro] = size
                elif site:
                    self.sites[site] = size
            elif words[0] == "CLASS" and macro:
                self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and macro:
                pin = words[1]
                self.pins[macro][pin] = {"layers": set(), "use": "SIGNAL"}
            elif words[0] == "USE" and pin:
                self.pins[macro][pin]["use"] = words[1]
            elif words[0] == "LAYER" and pin:
                self.pins[macro][pin]["layers"].add(words[1])
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None

    def size(self, master):
        if master not in self.sizes:
            raise LayoutError(f"master {master} is in no LEF given")
        return self.sizes[master]

    def is_block(self, master):
        return self.classes.get(master, "").startswith("BLOCK")

    def is_physical(self, master):
        kind = self.classes.get(master, "")
        return kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER") or "ENDCAP" in kind


class Def:
    """Components, pins, nets, rows and outline of a DEF file."""

    def __init__(self, path):
        text = _statements(path)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
        if not (units and die and design):
            raise LayoutError(f"{path} is not a DEF with DESIGN, UNITS and DIEAREA")
        self.path = path
        self.design = design.group(1)
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))

    def _section(self, text, name):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise LayoutError(f"{self.path} has no {name} section")
        return match.group(2)

    def _rows(self, text):
        rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            rows.append({
                "site": site, "x": int(x) / self.dbu, "y": int(y) / self.dbu, "orient": orient,
                "width": int(count_x) * int(step_x) / self.dbu,
            })
        return rows

    def _components(self, body):
        components = {}
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement)
            status = place.group(1) if place else "UNPLACED"
            x = y = None
            orient = None
            if place and place.group(2) is not None:
                x, y, orient = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)
            components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
        return components

    def _pins(self, body):
        pins = {}
        for statement in body.split(";\n"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            pin = {
                "net": unescape(net.group(1)) if net else name,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "x": None, "y": None,
            }
            if place:
                pin["x"] = int(place.group(2)) / self.dbu
                pin["y"] = int(place.group(3)) / self.dbu
            pins.setdefault(name, pin)
        return pins

    def _nets(self, body):
        nets = {}
        for statement in re.split(r";\s*\n", body):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in connections]
        return nets

#!/usr/bin/env python3
"""ECO extent check"""

import argparse
import fnmatch
import re
import sys
import time
from collections import Counter

# Fill and tap cells are left out of every count. The router's filler step
# takes out and puts back fill cells (FILLER*, FILLERxp5*, and DECAPx* where a
# flow fills with decaps) around each edit, so they change by the thousand
# and carry no function. Tap cells (TAPCELL*) are physical only and are fixed
# from the floorplan on.
PHYSICAL_MASTERS = ("FILLER*", "DECAP*", "TAPCELL*")

# Any master that is not a kit standard cell is a block (an SRAM or a
# hardened partition).
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")

# A clock cell drives a net with USE CLOCK through one of these output pins,
# or carries a name that the clock tree builder gives.
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "QN0", "QN1", "CON", "SN"}
CLOCK_NAMES = ("clkbuf_*", "clkload*")

WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}
WIRE_PARTS = {"SHAPE", "MASK", "STYLE"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "SLOTS",
                    "SCANCHAINS", "STYLES", "PINPROPERTIES", "COMPONENTMASKSHIFT", "BEGINEXT"}
EXAMPLES = 5


class DefError(Exception):
    pass


def say(message):
    print(f"eco_extent: {message}", flush=True)


def listing(names):
    names = sorted(names)
    text = ", ".join(names[:EXAMPLES])
    return text + (f" and {len(names) - EXAMPLES} more" if len(names) > EXAMPLES else "")


def split(line):
    if ";" in line:
        line = line.replace(";", " ; ")
    return line.split()


def is_physical(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_MASTERS)


def is_clock_name(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in CLOCK_NAMES)


class Layout:
    """What the check compares of one DEF, read in a single pass."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.cells = {}
        self.macros = {}
        self.physical = 0
        self.pins = {}
        self.vias = {}
        self.grid = Counter()
        self.grid_vias = set()
        self.special_nets = 0
        self.clock_nets = 0
        self.clock_cells = set()
        self._kinds = {}
        self._read()

    def _error(self, number, message):
        raise DefError(f"{self.path} line {number}: {message}")

    def _read(self):
        try:
            handle = open(self.path, errors="replace")
        except OSError as error:
            raise DefError(f"cannot open {self.path}: {error.strerror}")
        readers = {"COMPONENTS": self._read_components, "PINS": self._read_pins, "VIAS": self._read_vias,
                   "SPECIALNETS": self._read_special_nets, "NETS": self._read_nets}
        seen = set()
        ended = False
        number = 0
        with handle:
            self._lines = enumerate(handle, 1)
            for number, line in self._lines:
                words = split(line)
                if not words:
                    continue
                if ended:
                    self._error(number, "text after END DESIGN")
                keyword = words[0]
                if keyword in readers:
                    if keyword in seen:
                        self._error(number, f"second {keyword} section")
                    if len(words) < 3 or not words[1].isdigit():
                        self._error(number, f"{keyword} without a count")
                    seen.add(keyword)
                    statements, number = readers[keyword](keyword)
                    if statements != int(words[1]):
                        self._error(number, f"{keyword} declares {words[1]} statements and holds {statements}")
                elif keyword in SKIPPED_SECTIONS:
                    self._skip(keyword)
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif keyword == "DESIGN" and len(words) >= 2:
                    self.design = words[1]
                elif keyword == "UNITS":
                    self.units = " ".join(words)
                elif keyword == "DIEAREA":
                    self.die = " ".join(words)
                elif keyword == "-" or keyword == "END":
                    self._error(number, f"{keyword} outside a known section")
        if number == 0:
            raise DefError(f"{self.path} is empty")
        if not ended:
            raise DefError(f"{self.path} has no END DESIGN (truncated)")
        if not self.design:
            raise DefError(f"{self.path} names no DESIGN")
        missing = sorted(set(readers) - {"VIAS"} - seen)
        if missing:
            raise DefError(f"{self.path} has no {' '.join(missing)} section")

    def _truncated(self, section, number):
        raise DefError(f"{self.path} ends inside {section} at line {number} (truncated)")

    def _skip(self, section):
        end = ["ENDEXT"] if section == "BEGINEXT" else ["END", section]
        number = 0
        for number, line in self._lines:
            if split(line) == end:
                return
        self._truncated(section, number)

    def _statements(self, section):
        # Yield each statement of a section as one list of words
        statement = []
        number = 0
        for number, line in self._lines:
            words = split(line)
            if not words:
                continue
            if not statement:
                if words == ["END", section]:
                    self._end = number
                    return
                if words[0] != "-" or len(words) < 2:
                    self._error(number, f"{section} statement does not start with a name")
            statement.extend(words)
            if words[-1] == ";":
                yield number, statement
                statement = []
        self._truncated(section, number)

    def _read_components(self, section):
        count = 0
        for number, words in self._statements(section):
            count += 1
            self._component(words, number)
        return count, self._end

    def _read_pins(self, section):
        count = 0
        for number, words in self._statements(section):
            count += 1
            # Leave out the net name, which a buffer at the port may change
            if "NET" in words:
                index = words.index("NET")
                if words[index - 1] == "+":
                    words = words[:index - 1] + words[index + 2:]
            name = words[1]
            copy = 1
            while name in self.pins:
                copy += 1
                name = f"{words[1]} #{copy}"
            self.pins[name] = " ".join(words)
        return count, self._end

    def _read_vias(self, section):
        count = 0
        for number, words in self._statements(section):
            count += 1
            self.vias[words[1]] = " ".join(words)
        return count, self._end

    def _component(self, words, number):
        name = words[1]
        if len(words) < 4:
            self._error(number, f"component {name} has no master")
        master = words[2]
        kind = self._kinds.get(master)
        if kind is None:
            kind = "physical" if is_physical(master) else "cell" if STANDARD_CELL.search(master) else "macro"
            self._kinds[master] = kind
        place = ("UNPLACED",)
        for index in range(3, len(words) - 1):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = words[index + 1]
                if status == "UNPLACED":
                    break
                point = words[index + 2:index + 7]
                if len(point) < 5 or point[0] != "(" or point[3] != ")":
                    self._error(number, f"component {name} has a broken placement")
                try:
                    place = (status, int(point[1]), int(point[2]), point[4])
                except ValueError:
                    self._error(number, f"component {name} has a broken placement")
                break
        if kind == "physical":
            self.physical += 1
            return
        if name in self.cells or name in self.macros:
            self._error(number, f"component {name} given twice")
        if kind == "cell":
            self.cells[name] = (master, place)
        else:
            self.macros[name] = " ".join(words)

    def _read_nets(self, section):
        # Read only the connections and the USE of each signal net
        count = 0
        inside = False
        head = False
        clock = False
        connections = []
        name = ""
        number = 0
        for number, line in self._lines:
            if not head and ";" not in line and "USE" not in line:
                start = line.lstrip()[:1]
                if start != "-" and start != "E":
                    continue
            words = split(line)
            if not words:
                continue
            if words[0] == "-":
                if inside:
                    self._error(number, f"net {name} not closed")
                count += 1
                name = words[1] if len(words) > 1 else ""
                inside = head = True
                clock = False
                connections = []
                words = words[2:]
            elif words == ["END", section]:
                if inside:
                    self._error(number, f"net {name} not closed")
                return count, number
            elif not inside:
                self._error(number, f"text outside a net in {section}")
            if head:
                end = words.index("+") if "+" in words else len(words)
                for index in range(end - 2):
                    if words[index] == "(":
                        connections.append((words[index + 1], words[index + 2]))
                head = end == len(words) and words[-1:] != [";"]
            if "USE" in words:
                index = words.index("USE")
                clock = clock or (index > 0 and words[index - 1] == "+" and words[index + 1:index + 2] == ["CLOCK"])
            if words and words[-1] == ";":
                inside = head = False
                if clock:
                    self.clock_nets += 1
                    for instance, pin in connections:
                        if instance != "PIN" and pin in OUTPUT_PINS:
                            self.clock_cells.add(instance)
        self._truncated(section, number)

    def _read_special_nets(self, section):
        # Count each wire shape, attribute and pin connection of the power nets
        count = 0
        inside = False
        number = 0
        for number, line in self._lines:
            words = split(line)
            if not words:
                continue
            if words[0] == "NEW" and inside and self._status and words[-1] != ";" and words.count("NEW") == 1 \
                    and words.count("+") == words.count("SHAPE"):
                # Take a plain wire line whole, which is most of the grid
                self._commit_wire()
                self._wire = f"{self._net} {self._status} {' '.join(words[1:])}"
                self.grid_vias.update(self.vias.keys() & words)
                continue
            if words[0] == "-":
                if inside:
                    self._error(number, f"special net {self._net} not closed")
                count += 1
                inside = True
                self._net = words[1] if len(words) > 1 else ""
                self._head = True
                self._wire = None
                self._status = None
                words = words[2:]
            elif words == ["END", section]:
                if inside:
                    self._error(number, f"special net {self._net} not closed")
                self.special_nets = count
                return count, number
            elif not inside:
                self._error(number, f"text outside a net in {section}")
            item = []
            for word in words:
                if word in ("+", "NEW", ";"):
                    if item:
                        self._special_item(item)
                    item = ["NEW"] if word == "NEW" else []
                else:
                    item.append(word)
            if item:
                self._special_item(item)
            if words and words[-1] == ";":
                self._commit_wire()
                inside = False
        self._truncated(section, number)

    def _commit_wire(self):
        if self._wire:
            self.grid[self._wire] += 1
        self._wire = None

    def _special_item(self, item):
        net = self._net
        first = item[0]
        if self._head and first == "(":
            # Keep the block pins and wildcards, because instance connections follow the cells
            for index in range(0, len(item) - 3, 4):
                if item[index + 1] in ("PIN", "*"):
                    self.grid[f"{net} ( {item[index + 1]} {item[index + 2]} )"] += 1
            return
        self._head = False
        self.grid_vias.update(self.vias.keys() & item)
        if first in WIRE_PARTS and self._wire:
            self._wire = f"{self._wire} + {' '.join(item)}"
            return
        self._commit_wire()
        if first in WIRE_STARTS:
            if first != "NEW":
                self._status = first
            self._wire = f"{net} {self._status} {' '.join(item[1:])}"
        else:
            self.grid[f"{net} + {' '.join(item)}"] += 1

    def summary(self):
        return (f"{len(self.cells)} cells, {len(self.macros)} macros, {self.physical} fill and tap cells, "
                f"{len(self.pins)} pins, {self.special_nets} special nets with {sum(self.grid.values())} items, "
                f"{self.clock_nets} clock nets driven by {len(self.clock_cells)} cells")

    def clock_set(self):
        named = {name for name in self.cells if is_clock_name(name)}
        return (self.clock_cells & self.cells.keys()) | named


def compare(base, after, limit):
    problems = []

    # Compare the outline
    for label, before, now in (("design", base.design, after.design), ("units", base.units, after.units),
                               ("die area", base.die, after.die)):
        if before != now:
            problems.append(f"{label} changed ({before} to {now})")

    # Count the cell edits
    added = [name for name in after.cells if name not in base.cells]
    removed = []
    moved = []
    resized = []
    resized_moved = 0
    # Count a change of placement status as a move, and a resized cell once
    for name, (master, place) in base.cells.items():
        now = after.cells.get(name)
        if now is None:
            removed.append(name)
        elif now[0] != master:
            resized.append(name)
            resized_moved += now[1] != place
        elif now[1] != place:
            moved.append(name)
    say(f"added {len(added)}" + (f": {listing(added)}" if added else ""))
    say(f"removed {len(removed)}" + (f": {listing(removed)}" if removed else ""))
    say(f"moved {len(moved)}" + (f": {listing(moved)}" if moved else ""))
    say(f"resized {len(resized)}" + (f" ({resized_moved} also moved): {listing(resized)}" if resized else ""))
    say(f"fill and tap cells {base.physical} before, {after.physical} after, not counted")

    # A removed cell counts as an edit as well, because its nets are routed
    # again just as an added cell's are, and the ECO stage's own edit count
    # includes it. A renamed cell counts twice.
    extent = len(added) + len(removed) + len(moved) + len(resized)
    say(f"extent {extent} (added + removed + moved + resized), limit {limit}")
    if extent > limit:
        problems.append(f"{extent} cells touched, over the limit of {limit}")

    # Check the macros
    macro_changes = [name for name, text in base.macros.items() if after.macros.get(name) != text]
    macro_added = [name for name in after.macros if name not in base.macros]
    say(f"macros {len(base.macros)}, changed or removed {len(macro_changes)}, added {len(macro_added)}")
    if macro_changes:
        problems.append(f"macro moved or changed: {listing(macro_changes)}")
    if macro_added:
        problems.append(f"macro added: {listing(macro_added)}")

    # Check the pins
    pin_changes = [name for name, text in base.pins.items() if name in after.pins and after.pins[name] != text]
    pin_removed = [name for name in base.pins if name not in after.pins]
    pin_added = [name for name in after.pins if name not in base.pins]
    say(f"pins {len(base.pins)}, changed {len(pin_changes)}, removed {len(pin_removed)}, added {len(pin_added)}")
    for label, names in (("changed", pin_changes), ("removed", pin_removed), ("added", pin_added)):
        if names:
            problems.append(f"pin {label}: {listing(names)}")

    # Check the power grid
    gone = base.grid - after.grid
    new = after.grid - base.grid
    via_changes = [name for name in base.grid_vias if after.vias.get(name) != base.vias[name]]
    say(f"power grid items {sum(base.grid.values())}, gone {sum(gone.values())}, new {sum(new.values())}, "
        f"grid vias redefined {len(via_changes)}")
    for label, items in (("gone", gone), ("new", new)):
        for item in list(items)[:EXAMPLES]:
            say(f"  grid item {label}: {item}")
    if gone or new:
        problems.append(f"power grid changed: gone {sum(gone.values())}, new {sum(new.values())}")
    if via_changes:
        problems.append(f"power grid via redefined: {listing(via_changes)}")

    # Check the clock cells
    clocks = base.clock_set()
    clock_removed = []
    clock_resized = []
    clock_moved = []
    for name in clocks:
        now = after.cells.get(name)
        if now is None:
            clock_removed.append(name)
        elif now[0] != base.cells[name][0]:
            clock_resized.append(name)
        elif now[1] != base.cells[name][1]:
            clock_moved.append(name)
    clock_added = sorted(after.clock_set() - clocks)
    say(f"clock cells {len(clocks)}, moved {len(clock_moved)}, resized {len(clock_resized)}, "
        f"removed {len(clock_removed)}, added {len(clock_added)}")
    for label, names in (("moved", clock_moved), ("resized", clock_resized), ("removed", clock_removed),
                         ("added", clock_added)):
        if names:
            problems.append(f"clock cell {label}: {listing(names)}")
    return extent, problems


def main():
    parser = argparse.ArgumentParser(description="Compare a routed DEF with the DEF after an ECO.")
    parser.add_argument("base", help="routed DEF before the ECO")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--limit", type=int, default=300, help="most cells an ECO may add, remove, move or resize")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        layouts = []
        for label, path in (("base", args.base), ("after", args.after)):
            say(f"reading {label} {path}")
            layout = Layout(path)
            say(f"{label}: {layout.summary()}, {time.monotonic() - started:.1f} s")
            layouts.append(layout)
        extent, problems = compare(*layouts, args.limit)
    except DefError as error:
        print(f"FAIL: {error}")
        return 1
    except Exception as error:
        print(f"FAIL: check stopped: {type(error).__name__}: {error}")
        return 1
    say(f"done in {time.monotonic() - started:.1f} s")
    if problems:
        print(f"FAIL: {'; '.join(problems)}")
        return 1
    print(f"PASS: {extent} cells touched of {args.limit}, macros, pins, power grid and clock cells unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())

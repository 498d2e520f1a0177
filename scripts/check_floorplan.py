#!/usr/bin/env python3
"""Hold a placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys

from layout_files import Def, Lef, LayoutError, fail

ORIENT_MIRRORED_Y = "FN"
ROW_HEIGHT = 0.27

# The floorplan moves each SRAM onto the M4 tracks, which opens a gap of up
# to one supply pin period within a stack and shifts it by up to two.
SUPPLY_PERIOD = 0.768
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    """Source a settings file in tclsh and return its variables as lists of words."""
    script = (
        "source [lindex $argv 0]\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {argv argv0 argc env tcl_interactive tcl_library tcl_patchLevel tcl_version"
        " tcl_platform auto_path auto_index tcl_pkgPath errorInfo errorCode}} continue\n"
        "  if {[array exists $name]} continue\n"
        "  puts \"= $name [llength [set $name]]\"\n"
        "  foreach word [set $name] { puts \"- $word\" }\n"
        "}\n"
    )
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True,
                                text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise LayoutError(f"cannot run tclsh on {path}: {error}")
    if result.returncode != 0:
        raise LayoutError(f"cannot source {path}: {result.stderr.strip()}")
    settings = {}
    name = None
    for line in result.stdout.splitlines():
        if line.startswith("= "):
            name = line.split()[1]
            settings[name] = []
        elif line.startswith("- ") and name:
            settings[name].append(line[2:])
    return settings


class Checker:
    def __init__(self, layout, lef, settings):
        self.layout = layout
        self.lef = lef
        self.settings = settings
        self.failures = []
        self.width = layout.die[2] - layout.die[0]
        self.height = layout.die[3] - layout.die[1]

    def setting(self, name, kind=str):
        if name not in self.settings:
            raise LayoutError(f"setting {name} is missing")
        values = self.settings[name]
        if kind is list:
            return values
        if len(values) != 1:
            raise LayoutError(f"setting {name} should hold one value, holds {values}")
        return kind(values[0])

    def expect(self, condition, message):
        status = "ok  " if condition else "FAIL"
        print(f"  {status} {message}")
        if not condition:
            self.failures.append(message)

    def box(self, name):
        component = self.layout.components[name]
        width, height = self.lef.size(component["master"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def outline(self):
        print("outline")
        aspect = self.setting("core_aspect", float)
        ratio = self.height / self.width
        self.expect(abs(ratio - aspect) <= 0.05 * aspect,
                    f"height over width {ratio:.3f}, target {aspect}")

    def utilization(self, floorplan):
        print("utilization")
        if floorplan is not None:
            start = self._utilization(floorplan)
            target = 100 * self.setting("core_utilization", float)
            fixed = bool(self.settings.get("core_size"))
            self.expect(fixed or abs(start - target) <= 1.5,
                        f"starting utilization {start:.1f}%, target {target:.0f}%"
                        + (" (outline fixed)" if fixed else ""))
        placed = self._utilization(self.layout)
        limit = self.setting("place_utilization_limit", float)
        self.expect(placed <= limit, f"placed utilization {placed:.1f}%, at most {limit:.0f}%")

    def _utilization(self, layout):
        cells = 0.0
        for component in layout.components.values():
            width, height = self.lef.size(component["master"])
            if not self.lef.classes.get(component["master"], "").startswith("CORE SPACER"):
                cells += width * height
        core = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
        return 100.0 * cells / core

    def macros(self):
        print("macros")
        data = sorted(name for name, c in self.layout.components.items()
                      if c["master"] == self.setting("data_macro"))
        tags = sorted(name for name, c in self.layout.components.items()
                      if c["master"] == self.setting("tag_macro"))
        self.expect(len(data) == self.setting("data_macro_count", int),
                    f"{len(data)} data macros")
        self.expect(len(tags) == self.setting("tag_macro_count", int),
                    f"{len(tags)} tag macros")
        west = [name for name in data if self.box(name)[0] == self.layout.die[0]]
        east = [name for name in data if abs(self.box(name)[2] - self.layout.die[2]) < 1e-3]
        self.expect(len(west) == 2 and len(east) == 2,
                    f"data macros flush west {len(west)}, flush east {len(east)}")
        for name in west + tags:
            orient = self.layout.components[name]["orient"]
            self.expect(orient == ORIENT_MIRRORED_Y, f"{name} on the west edge is mirrored ({orient}), pins east")
        for name in east:
            orient = self.layout.components[name]["orient"]
            self.expect(orient == "N", f"{name} on the east edge is unmirrored ({orient}), pins west")
        for column in (west, east):
            if len(column) != 2:
                continue
            boxes = sorted(self.box(name) for name in column)
            gap = boxes[1][1] - boxes[0][3]
            self.expect(0 <= gap <= SUPPLY_PERIOD + 1e-3, f"data macros of a column are stacked, {gap:.3f} um apart")
            middle = (boxes[0][1] + boxes[1][3]) / 2
            centre = (self.layout.die[1] + self.layout.die[3]) / 2
            self.expect(abs(middle - centre) <= 2 * SUPPLY_PERIOD,
                        f"stack centred at {middle:.2f} um, core at {centre:.2f}")
        stack_top = max((self.box(name)[3] for name in west), default=0)
        for name in tags:
            box = self.box(name)
            self.expect(box[0] == self.layout.die[0] and box[1] >= stack_top - 1e-3,
                        f"{name} above the west stack at ({box[0]:.2f}, {box[1]:.2f})")

    def keepouts(self):
        print("keep-outs")
        halo = self.setting("macro_halo", float)
        blocks = [self.box(name) for name, c in self.layout.components.items() if self.lef.is_block(c["master"])]
        intruders = []
        for name, component in self.layout.components.items():
            if self.lef.is_block(component["master"]) or component["x"] is None:
                continue
            box = self.box(name)
            for block in blocks:
                if (box[0] < block[2] + halo and block[0] - halo < box[2]
                        and box[1] < block[3] + halo and block[1] - halo < box[3]):
                    intruders.append(name)
                    break
        self.expect(not intruders, f"no cell within {halo} um of a macro"
                    + (f" ({len(intruders)}, first {intruders[0]})" if intruders else ""))
        rows = 0
        for row in self.layout.rows:
            for block in blocks:
                if (row["x"] < block[2] + halo and block[0] - halo < row["x"] + row["width"]
                        and row["y"] < block[3] + halo and block[1] - halo < row["y"] + ROW_HEIGHT):
                    rows += 1
                    break
        self.expect(rows == 0, f"no row within {halo} um of a macro ({rows})")

    def taps(self):
        print("taps")
        reach = self.setting("tap_reach", float)
        tap_master = self.setting("tap_cell")
        rows = {}
        for name, component in self.layout.components.items():
            if component["master"] == tap_master and component["x"] is not None:
                width = self.lef.size(tap_master)[0]
                rows.setdefault(round(component["y"] / ROW_HEIGHT), []).append(component["x"] + width / 2)
        far = []
        for name, component in self.layout.components.items():
            master = component["master"]
            if component["x"] is None or self.lef.is_block(master) or master == tap_master:
                continue
            centre = component["x"] + self.lef.size(master)[0] / 2
            row = round(component["y"] / ROW_HEIGHT)
            # Each well spans two rows, so a tap in either row serves it
            for neighbour in (row - 1, row + 1):
                taps = rows.get(row, []) + rows.get(neighbour, [])
                if not taps or min(abs(centre - x) for x in taps) > reach:
                    far.append(name)
                    break
        self.expect(not far, f"every cell within {reach} um of a tap along both wells"
                    + (f" ({len(far)} not, first {far[0]})" if far else ""))

    def pins(self):
        print("pins")
        layer = self.setting("pin_layer")
        west_prefixes = self.setting("pin_west_prefixes", list)
        top = self.layout.die[3]
        bottom = self.layout.die[1]
        signal = {name: pin for name, pin in self.layout.pins.items() if pin["use"] == "SIGNAL"}
        unplaced = [name for name, pin in signal.items() if pin["x"] is None]
        self.expect(not unplaced, f"every signal pin placed ({len(unplaced)} not)")
        wrong_layer = [name for name, pin in signal.items() if pin["layer"] != layer]
        self.expect(not wrong_layer, f"every signal pin on {layer}"
                    + (f" (first miss {wrong_layer[0]})" if wrong_layer else ""))

        def edge(pin):
            if abs(pin["y"] - top) < 1.0:
                return "north"
            if abs(pin["y"] - bottom) < 1.0:
                return "south"
            return "side"

        placed = {name: pin for name, pin in signal.items() if pin["x"] is not None}
        for prefix, side in (("fab_", "north"), ("ctl_", "south")):
            misses = [name for name, pin in placed.items() if name.startswith(prefix) and edge(pin) != side]
            count = sum(1 for name in placed if name.startswith(prefix))
            self.expect(count > 0 and not misses, f"{count} {prefix} pins on the {side} edge"
                        + (f" ({len(misses)} not, first {misses[0]})" if misses else ""))
        fab_x = [pin["x"] for name, pin in placed.items() if name.startswith("fab_")]
        west_limit = min(fab_x) if fab_x else 0
        west = [name for name in placed if any(name.startswith(prefix) for prefix in west_prefixes)]
        misses = [name for name in west if edge(placed[name]) != "north" or placed[name]["x"] > west_limit]
        self.expect(west and not misses, f"{len(west)} register, reset and scan pins at the north edge's west end"
                    + (f" ({len(misses)} not, first {misses[0]})" if misses else ""))
        if "clk" in placed:
            offset = placed["clk"]["x"] - self.width / 2
            self.expect(edge(placed["clk"]) == "north" and abs(offset) <= 0.05 * self.width,
                        f"clk on the north edge, {offset:+.2f} um from its centre")
        else:
            self.expect(False, "clk pin exists")
        for bus, partner in (("fab_req_data", "ctl_req_data"), ("fab_rsp_data", "ctl_rsp_data")):
            bits = sorted((int(m.group(1)), pin["x"]) for name, pin in placed.items()
                          if (m := re.fullmatch(rf"{bus}\[(\d+)\]", name)))
            ordered = all(a[1] < b[1] for a, b in zip(bits, bits[1:]))
            self.expect(bits and ordered, f"{bus} in bit order west to east ({len(bits)} bits)")
            misaligned = [index for index, x in bits
                          if abs(placed.get(f"{partner}[{index}]", {"x": -1e9})["x"] - x) > 1e-3]
            self.expect(bits and not misaligned, f"{partner} bit i below {bus} bit i"
                        + (f" ({len(misaligned)} not)" if misaligned else ""))

    def layers(self, text):
        print("layers")
        top_allowed = "M6"
        signal = self.setting("signal_layers")
        clock = self.setting("clock_layers")
        for name, value in (("signal", signal), ("clock", clock)):
            low, high = value.split("-")
            self.expect(LAYER_ORDER.index(low) >= 0 and LAYER_ORDER.index(high) <= LAYER_ORDER.index(top_allowed),
                        f"{name} routing on {value}, within M1-{top_allowed}")
        used = set()
        for section in ("PINS", "SPECIALNETS", "NETS"):
            body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
            if body:
                used |= set(re.findall(r"(?:ROUTED|NEW|LAYER)\s+(M[1-9]|Pad)\b", body.group(1)))
        high = [layer for layer in used if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_allowed)]
        self.expect(not high, f"no wire or pin above {top_allowed}" + (f" ({sorted(high)})" if high else ""))
        self.expect(self.setting("grid_pin_layer") == top_allowed, f"supply pins on {top_allowed}")

    def scan(self, chain_file):
        print("scan")
        count = self.setting("scan_chains", int)
        sync_first = self.setting("scan_sync_first_patterns", list)
        sync_all = self.setting("scan_sync_patterns", list)
        key_patterns = self.setting("scan_key_patterns", list)
        delayed = self.setting("scan_delayed_enable", list)[1::2]
        hop_limit = self.setting("scan_max_mean_hop", float)

        pins_of = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                pins_of[(inst, pin)] = net
        loads = {net: [(inst, pin) for inst, pin in connections] for net, connections in self.layout.nets.items()}
        scan_cells = {name for name, c in self.layout.components.items() if (name, "SI") in pins_of}
        def is_buffer(name):
            return bool(re.match(r"(BUF|HB|INV)", self.layout.components[name]["master"]))

        def next_in_chain(net):
            """Follow a net through buffers and inverters to the next SI pin or scan-out port."""
            frontier = [(net, 0)]
            for _ in range(6):
                following = []
                for current, inverters in frontier:
                    for inst, pin in loads.get(current, []):
                        if inst == "PIN" and pin.startswith("scan_out["):
                            return ("port", pin, inverters)
                        if pin == "SI":
                            return ("cell", inst, inverters)
                        if inst != "PIN" and pin == "A" and is_buffer(inst) and (inst, "Y") in pins_of:
                            inverting = self.layout.components[inst]["master"].startswith("INV")
                            following.append((pins_of[(inst, "Y")], inverters + inverting))
                frontier = following
            return None

        chains = []
        for index in range(count):
            port = f"scan_in[{index}]"
            net = self.layout.pins.get(port, {}).get("net")
            cells = []
            end = None
            inversions = 0
            while net is not None and len(cells) <= len(scan_cells):
                step = next_in_chain(net)
                if step is None:
                    break
                inversions += step[2]
                if step[0] == "port":
                    end = step[1]
                    break
                cells.append(step[1])
                net = pins_of.get((step[1], "QN"))
            chains.append(cells)
            # Each scan cell inverts from SI to QN
            inverting = "inverting" if (inversions + len(cells)) % 2 else "not inverting"
            self.expect(end == f"scan_out[{index}]",
                        f"chain {index}: {port} reaches {end} through {len(cells)} cells, {inverting}")
            if cells:
                last = cells[-1]
                self.expect(not any(fnmatch.fnmatchcase(last, p) for p in sync_first),
                            f"chain {index} ends on {last}, not a synchronizer's first stage")
        lengths = [len(cells) for cells in chains]
        self.expect(min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
                    f"chain lengths {min(lengths)} to {max(lengths)}")
        stitched = [cell for cells in chains for cell in cells]
        self.expect(len(stitched) == len(set(stitched)) == len(scan_cells),
                    f"{len(set(stitched))} of {len(scan_cells)} scan cells on a chain, none twice")
        syncs = [name for name in scan_cells if any(fnmatch.fnmatchcase(name, p) for p in sync_all)]
        self.expect(not syncs, f"no synchronizer stage is a scan cell ({len(syncs)})")

        hops = []
        for cells in chains:
            for a, b in zip(cells, cells[1:]):
                first, second = self.layout.components[a], self.layout.components[b]
                hops.append(abs(first["x"] - second["x"]) + abs(first["y"] - second["y"]))
        mean = sum(hops) / len(hops) if hops else float("inf")
        self.expect(mean <= hop_limit, f"mean step {mean:.2f} um along the chains, at most {hop_limit}")

        def enable_source(inst):
            net = pins_of.get((inst, "SE"))
            for _ in range(64):
                if net is None:
                    return None
                driver = None
                for other, pin in self.layout.nets.get(net, []):
                    if other == "PIN" and pin == "scan_en":
                        return "scan_en"
                    if other != "PIN" and pin in ("Y", "QN") and (other, pin) in pins_of:
                        driver = (other, pin)
                if driver is None:
                    return None
                if driver[1] == "QN":
                    return driver[0]
                net = pins_of.get((driver[0], "A"))
            return None

        wrong = []
        for name in scan_cells:
            source = enable_source(name)
            wants_delayed = any(fnmatch.fnmatchcase(name.replace("/", "."), p) for p in key_patterns)
            delayed_source = source is not None and any(
                source == base or source.startswith(base + "$") or source.startswith(base + "_reg")
                for base in delayed)
            if wants_delayed != delayed_source:
                wrong.append(f"{name} takes {source}")
        self.expect(not wrong, "key registers on the delayed scan enable, others on scan_en"
                    + (f" ({len(wrong)} not, first {wrong[0]})" if wrong else ""))
        if chain_file:
            try:
                with open(chain_file) as handle:
                    listed = [line.split()[2] for line in handle if not line.startswith("chain")]
            except OSError as error:
                raise LayoutError(f"cannot read {chain_file}: {error}")
            self.expect([name.replace("\\", "") for name in listed] == stitched,
                        "chain list file matches the layout's chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="the slice settings file")
    parser.add_argument("--floorplan", help="the floorplan DEF, for the starting utilization")
    parser.add_argument("--chains", help="the chain list that stitching wrote")
    parser.add_argument("def_file", help="the placed DEF")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        lef = Lef(args.lef)
        print(f"reading {args.def_file}")
        layout = Def(args.def_file)
        with open(args.def_file) as handle:
            text = handle.read()
        floorplan = Def(args.floorplan) if args.floorplan else None
        checker = Checker(layout, lef, settings)
        checker.outline()
        checker.utilization(floorplan)
        checker.macros()
        checker.keepouts()
        checker.taps()
        checker.pins()
        checker.layers(text)
        checker.scan(args.chains)
    except (LayoutError, KeyError, ValueError, TypeError) as error:
        fail(f"{type(error).__name__}: {error}")
    if checker.failures:
        sys.stdout.flush()
        fail(f"{len(checker.failures)} floorplan or scan targets missed")
    print("PASS: floorplan and scan targets met")


if __name__ == "__main__":
    sys.exit(main())

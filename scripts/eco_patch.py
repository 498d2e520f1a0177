#!/usr/bin/env python3
"""Functional ECO patch from two netlists"""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import re
import sys
import threading
from collections import defaultdict

import numpy

# Simulation width and the stimulus mix. Each register group (a register's
# name without its bit index) takes one mode a pattern: a density, so that
# wide compares of two groups, which uniform patterns never satisfy, still
# fire, or NEAR: bit k of the group is the pattern's common value for index
# k with a few bits flipped, so that two groups that are compared bit by bit
# also come out equal but for one or two bits, and a change to one bit of a
# compare's operand shows.
WIDTH = 8192
NEAR = -1.0
DENSITIES = ((0.5, 0.4), (1 / 64, 0.2), (63 / 64, 0.2), (NEAR, 0.2))
NEAR_FLIPS = 1 / 64
SEED = 20261216


def say(message):
    print(f"eco_patch: {message}", flush=True)


# Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell.sequential = True
                if text.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and direction == "output":
                    cell.outputs[pin] = match.group(1)
    return cells


def compile_function(text, pins):
    """Turn a Liberty function into Python code over ints masked by M.

    Inversion binds tightest, then exclusive or, and, or.
    """
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in pins:
                raise ValueError(f"unknown pin {token} in '{text}'")
            value = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return " ^ ".join(terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return " & ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return " | ".join(f"({term})" for term in terms)

    code = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return code


# Verilog netlist
class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.statement(statement)

    @staticmethod
    def statements(body):
        for statement in body.split(";"):
            yield statement.strip()

    @staticmethod
    def tokens(text):
        return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[\[\]{}(),.:=]", text)

    def expression(self, tokens, position):
        """Bits of an expression, most significant first, and the next position."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-F]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))], position + 1
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        return [name], position

    def statement(self, statement):
        tokens = self.tokens(statement)
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            position = 1
            width = None
            if tokens[1] == "[":
                width = (int(tokens[2]), int(tokens[4]))
                position = 6
            for token in tokens[position:]:
                if token == ",":
                    continue
                name = token[1:] if token.startswith("\\") else token
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                if head == "input":
                    self.inputs.extend(bits)
                elif head == "output":
                    self.outputs.extend(bits)
            return
        if head == "assign":
            left, position = self.expression(tokens, 1)
            right, _ = self.expression(tokens, position + 1)
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        master = head
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        instance = Instance(master, name)
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    position += 4
                    continue
                bits, position = self.expression(tokens, position + 3)
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = bit
                position += 1
            else:
                position += 1
        if instance.pins:
            self.instances[name] = instance


def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


class Stimulus:
    """Values of the cut points, the same in both netlists for the same key."""

    def __init__(self):
        self.mask = (1 << WIDTH) - 1
        self.group_density = {}
        self.common_bits = {}

    @staticmethod
    def generator(key):
        return numpy.random.default_rng(int.from_bytes(hashlib.sha256(f"{SEED}:{key}".encode()).digest()[:8], "big"))

    def densities(self, group):
        if group not in self.group_density:
            choices = numpy.array([density for density, _ in DENSITIES])
            weights = numpy.array([weight for _, weight in DENSITIES])
            self.group_density[group] = self.generator(f"group:{group}").choice(choices, size=WIDTH, p=weights)
        return self.group_density[group]

    def common(self, index):
        if index not in self.common_bits:
            self.common_bits[index] = self.generator(f"common:{index}").random(WIDTH) < 0.5
        return self.common_bits[index]

    def value(self, key, group):
        densities = self.densities(group)
        bits = self.generator(key).random(WIDTH) < densities
        near = densities == NEAR
        if near.any():
            indices = re.findall(r"\[(\d+)\]", key.split("$")[0])
            flips = self.generator(f"flip:{key}").random(WIDTH) < NEAR_FLIPS
            bits = numpy.where(near, self.common(indices[-1] if indices else "") ^ flips, bits)
        return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


class Unsettled(SystemExit):
    """A loop of gates, which a trial patch can make."""


class Simulation:
    """Bit-parallel values of every net in functional mode."""

    def __init__(self, netlist, cells, stimulus, held):
        self.netlist = netlist
        self.cells = cells
        self.mask = stimulus.mask
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.compiled = {}
        mask = self.mask
        for name in netlist.inputs:
            self.values[name] = mask if held.get(name) == 1 else 0 if name in held else stimulus.value(f"port:{name}", group_of(name))
        self.values["1'b0"] = 0
        self.values["1'b1"] = mask
        pending = []
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell is not None and pin in cell.outputs or cell is None and self.is_block_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            if cell is None:
                for pin, net in instance.pins.items():
                    if self.is_block_output(instance, pin):
                        self.values[net] = stimulus.value(f"macro:{instance.name}/{pin}", f"macro:{instance.name}/{pin.split('[')[0]}")
            elif cell.sequential:
                state = stimulus.value(f"reg:{instance.name}", group_of(instance.name))
                self.registers[instance.name] = instance
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    if cell.clock_gate:
                        self.values[net] = stimulus.value(f"gate:{instance.name}", group_of(instance.name))
                    else:
                        self.values[net] = (mask ^ state) if pin.startswith("QN") else state
            else:
                pending.append(instance)
        for alias, source in netlist.aliases.items():
            self.driver.setdefault(alias, ("alias", source))
        self.evaluate(pending)

    @staticmethod
    def is_block_output(instance, pin):
        return pin.split("[")[0] in ("rd_out",)

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            code = compile_function(cell.outputs[pin], cell.inputs)
            self.compiled[key] = eval(f"lambda v, M: {code}")
        return self.compiled[key]

    def evaluate(self, pending):
        mask = self.mask
        waiting = {}
        ready = []
        users = defaultdict(list)
        driven = set(self.driver)
        for instance in pending:
            cell = self.cells[instance.master]
            missing = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is not None and net not in self.values and net in driven:
                    missing += 1
                    users[net].append(instance)
            waiting[instance.name] = missing
            if missing == 0:
                ready.append(instance)
        while ready:
            instance = ready.pop()
            cell = self.cells[instance.master]
            inputs = [self.net_value(instance.pins.get(pin)) for pin in cell.inputs]
            for pin, function in cell.outputs.items():
                net = instance.pins.get(pin)
                if net is None or function is None:
                    continue
                self.values[net] = self.function(cell, pin)(inputs, mask) & mask
                for user in users.get(net, []):
                    waiting[user.name] -= 1
                    if waiting[user.name] == 0:
                        ready.append(user)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            error = Unsettled(f"eco_patch: {len(stuck)} gates of {self.netlist.path} never settle, first {stuck[0]}")
            error.stuck = stuck
            raise error
        for alias, source in self.netlist.aliases.items():
            self.values[alias] = self.net_value(source)

    def net_value(self, net):
        if net is None:
            return 0
        if net in self.values:
            return self.values[net]
        if net in self.netlist.aliases:
            return self.net_value(self.netlist.aliases[net])
        return 0


def support(simulation, net, memo):
    """Cut points in a net's fan-in cone."""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    driver = simulation.driver.get(net)
    if driver is None:
        found = frozenset([f"port:{net}"]) if net in simulation.netlist.inputs else frozenset()
    elif driver[0] == "alias":
        found = support(simulation, driver[1], memo)
    else:
        instance, pin = driver
        cell = simulation.cells.get(instance.master)
        if cell is None or cell.sequential:
            found = frozenset([f"cut:{instance.name}"])
        else:
            parts = [support(simulation, instance.pins.get(input_pin), memo) for input_pin in cell.inputs
                     if instance.pins.get(input_pin) is not None]
            found = frozenset().union(*parts) if parts else frozenset()
    memo[net] = found
    return found


def patched_netlist(base, lines):
    """The base netlist with a patch's cells added and pins rewired."""
    patched = Netlist.__new__(Netlist)
    patched.path = f"{base.path} with the patch"
    patched.inputs = base.inputs
    patched.outputs = base.outputs
    patched.aliases = base.aliases
    patched.instances = dict(base.instances)

    def net_of(reference):
        kind, _, name = reference.partition(":")
        if kind == "net":
            return name
        if kind == "port":
            return name
        if kind == "pin":
            instance, _, pin = name.rpartition("/")
            if instance not in base.instances or pin not in base.instances[instance].pins:
                raise SystemExit(f"eco_patch: the patch names {name}, which the base lacks")
            return base.instances[instance].pins[pin]
        if reference == "clock":
            return "clk"
        raise SystemExit(f"eco_patch: reference {reference} is not understood")

    for line in lines:
        fields = line.split()
        if fields[0] == "cell":
            _, _, name, master = fields[:4]
            instance = Instance(master, name)
            for pair in fields[4:]:
                pin, _, reference = pair.partition("=")
                instance.pins[pin] = net_of(reference)
            patched.instances[name] = instance
        elif fields[0] == "rewire":
            _, name, pin, reference = fields
            old = patched.instances[name]
            instance = Instance(old.master, old.name)
            instance.pins = dict(old.pins)
            instance.pins[pin] = net_of(reference)
            patched.instances[name] = instance
        else:
            raise SystemExit(f"eco_patch: patch line not understood: {line}")
    return patched


def cone(simulation, net, depth_limit, net_limit):
    """Nets of a fan-in cone, nearest first, and its gates in evaluation order."""
    nets = [net]
    depth = {net: 0}
    gates = {}
    position = 0
    while position < len(nets) and len(nets) < net_limit:
        current = nets[position]
        position += 1
        driver = simulation.driver.get(current)
        while driver is not None and driver[0] == "alias":
            driver = simulation.driver.get(driver[1])
        if driver is None or depth[current] >= depth_limit:
            continue
        instance, pin = driver
        cell = simulation.cells.get(instance.master)
        if cell is None or cell.sequential:
            continue
        gates[current] = (instance, pin)
        for input_pin in cell.inputs:
            source = instance.pins.get(input_pin)
            if source is not None and source not in depth and not source.startswith("1'b"):
                depth[source] = depth[current] + 1
                nets.append(source)
    order = []
    done = set()

    def visit(current):
        if current in done or current not in gates:
            return
        done.add(current)
        instance, _ = gates[current]
        for input_pin in simulation.cells[instance.master].inputs:
            source = instance.pins.get(input_pin)
            if source is not None:
                visit(source)
        order.append(current)

    visit(net)
    return nets, order, gates


def forced_value(simulation, net, order, gates, forced, value):
    """A cone's output with one of its nets forced to a value."""
    values = {forced: value}
    for current in order:
        instance, pin = gates[current]
        cell = simulation.cells[instance.master]
        sources = [instance.pins.get(input_pin) for input_pin in cell.inputs]
        if not any(source in values for source in sources):
            continue
        inputs = [values[source] if source in values else simulation.net_value(source) for source in sources]
        values[current] = simulation.function(cell, pin)(inputs, simulation.mask) & simulation.mask
    return values.get(net, simulation.net_value(net))


def sensitized(simulation, net, order, gates):
    """Patterns on which flipping each net of a cone alone flips its output, traced back gate by gate."""
    mask = simulation.mask
    found = {net: mask}
    for current in reversed(order):
        paths = found.get(current)
        if not paths:
            continue
        instance, pin = gates[current]
        cell = simulation.cells[instance.master]
        function = simulation.function(cell, pin)
        sources = [instance.pins.get(input_pin) for input_pin in cell.inputs]
        inputs = [simulation.net_value(source) for source in sources]
        output = function(inputs, mask) & mask
        for index, source in enumerate(sources):
            if source is None or source.startswith("1'b"):
                continue
            flipped = list(inputs)
            flipped[index] ^= mask
            flips = (function(flipped, mask) ^ output) & mask
            if paths & flips:
                found[source] = found.get(source, 0) | (paths & flips)
    return found


def truth_table(columns, needed, care, mask):
    """Minterms of the columns at which needed is 1 or 0 on the care patterns, or None if it is no
    function of them."""
    table = {}
    for minterm in range(1 << len(columns)):
        selected = care
        for index, column in enumerate(columns):
            selected &= column if minterm >> index & 1 else mask ^ column
            if not selected:
                break
        if not selected:
            continue
        ones = needed & selected
        if ones == selected:
            table[minterm] = 1
        elif ones == 0:
            table[minterm] = 0
        else:
            return None
    return table


def cover(table, width):
    """Cubes, as (index, polarity) lists, whose sum gives every 1 and no 0 of the table."""
    cubes = []
    for code in range(3 ** width):
        cube = []
        for index in range(width):
            digit = code // 3 ** index % 3
            if digit < 2:
                cube.append((index, digit))
        minterms = [minterm for minterm in range(1 << width)
                    if all((minterm >> index & 1) == polarity for index, polarity in cube)]
        if any(table.get(minterm) == 0 for minterm in minterms):
            continue
        ones = {minterm for minterm in minterms if table.get(minterm) == 1}
        if ones:
            cubes.append((cube, ones))
    wanted = {minterm for minterm, value in table.items() if value == 1}
    chosen = []
    while wanted:
        cube, ones = max(cubes, key=lambda item: (len(item[1] & wanted), -len(item[0])))
        chosen.append(cube)
        wanted -= ones
    return chosen


def mismatch(base, revised_sim, cells, stimulus, held, lines):
    """Differing register and macro inputs of the patched base, with their count of differing patterns."""
    patched_sim = Simulation(patched_netlist(base, lines), cells, stimulus, held)
    counts = {}
    for name, instance in revised_sim.registers.items():
        cell = cells[instance.master]
        other = patched_sim.registers.get(name)
        if other is None:
            counts[(name, "D")] = revised_sim.mask.bit_count()
            continue
        pins = [pin for pin in cell.inputs if pin not in ("CLK", "SE")] if cell.clock_gate else ["D"]
        for pin in pins:
            bits = (revised_sim.net_value(instance.pins.get(pin)) ^ patched_sim.net_value(other.pins.get(pin))).bit_count()
            if bits:
                counts[(name, pin)] = bits
    patched = patched_sim.netlist.instances
    for name, pin, net in macro_inputs(revised_sim.netlist, cells):
        other = patched.get(name)
        bits = revised_sim.mask.bit_count() if other is None else \
            (revised_sim.net_value(net) ^ patched_sim.net_value(other.pins.get(pin))).bit_count()
        if bits:
            counts[(name, pin)] = bits
    return counts


def fanout(simulation, names):
    """Nets that the outputs of some instances reach through gates, up to registers and macros."""
    found = set()
    queue = list(names)
    seen = set()
    aliases = defaultdict(list)
    for alias, source in simulation.netlist.aliases.items():
        aliases[source].append(alias)
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        instance = simulation.netlist.instances[name]
        cell = simulation.cells.get(instance.master)
        if cell is None or cell.sequential:
            continue
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            for alias in [net] + aliases.get(net, []):
                found.add(alias)
                queue.extend(load.name for load, _ in simulation.loads.get(alias, []))
    return found


def trial_mismatch(simulation, revised_sim, counts, new_entries, changes, limit=200000):
    """Mismatch counts after adding gates and rewiring pins, found from a patched netlist's simulation
    by following the changes forward instead of simulating it again."""
    mask = simulation.mask
    cells = simulation.cells
    instances = simulation.netlist.instances
    values = {}

    def value(net):
        return values[net] if net in values else simulation.net_value(net)

    def net_of(reference):
        kind, _, name = reference.partition(":")
        if kind == "pin":
            instance, _, pin = name.rpartition("/")
            return instances[instance].pins.get(pin)
        return name

    # New gates, in the order of their inputs
    waiting = list(new_entries)
    known = set()
    for _ in range(len(waiting) + 1):
        if not waiting:
            break
        later = []
        new_outputs = {net_of(reference) for entry in waiting for pin, reference in entry["pins"].items()
                       if pin in cells[entry["master"]].outputs}
        for entry in waiting:
            cell = cells[entry["master"]]
            sources = [net_of(entry["pins"][pin]) if pin in entry["pins"] else None for pin in cell.inputs]
            if any(source in new_outputs and source not in known for source in sources):
                later.append(entry)
                continue
            inputs = [value(source) for source in sources]
            for pin in cell.outputs:
                if pin in entry["pins"]:
                    net = net_of(entry["pins"][pin])
                    values[net] = simulation.function(cell, pin)(inputs, mask) & mask
                    known.add(net)
        if len(later) == len(waiting):
            raise Unsettled("eco_patch: the trial's new gates form a loop")
        waiting = later

    # Follow the rewired pins forward
    aliases = defaultdict(list)
    for alias, source in simulation.netlist.aliases.items():
        aliases[source].append(alias)
    overrides = defaultdict(dict)
    queue = []
    touched = set()
    for name, pin, reference in changes:
        overrides[name][pin] = net_of(reference)
        queue.append(name)
    steps = 0
    while queue:
        name = queue.pop()
        steps += 1
        if steps > limit:
            raise Unsettled("eco_patch: the trial's changes do not settle")
        instance = instances[name]
        cell = cells.get(instance.master)
        if cell is None or cell.sequential:
            touched.add(name)
            continue
        pins = overrides.get(name, {})
        inputs = [value(pins.get(pin, instance.pins.get(pin))) for pin in cell.inputs]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None or cell.outputs[pin] is None:
                continue
            result = simulation.function(cell, pin)(inputs, mask) & mask
            if result != value(net):
                for alias in [net] + aliases.get(net, []):
                    values[alias] = result
                    for load, _ in simulation.loads.get(alias, []):
                        queue.append(load.name)

    # Recount the registers and macros that the changes reach
    after = dict(counts)
    for name in touched:
        instance = instances[name]
        revised = revised_sim.netlist.instances.get(name)
        cell = cells.get(instance.master)
        if revised is None:
            continue
        if cell is None:
            pins = [pin for pin in instance.pins if not Simulation.is_block_output(instance, pin) and pin != "clk"]
        elif cell.clock_gate:
            pins = [pin for pin in cell.inputs if pin not in ("CLK", "SE")]
        else:
            pins = ["D"]
        for pin in pins:
            net = overrides.get(name, {}).get(pin, instance.pins.get(pin))
            bits = (revised_sim.net_value(revised.pins.get(pin)) ^ value(net)).bit_count()
            if bits:
                after[(name, pin)] = bits
            else:
                after.pop((name, pin), None)
    return after


def verify(base, revised_sim, cells, stimulus, held, lines):
    """Register and macro inputs that differ between the patched base and the revision."""
    return [f"{name}/{pin}" for name, pin in mismatch(base, revised_sim, cells, stimulus, held, lines)]

def macro_inputs(netlist, cells):
    """Input pins of the macros (instances without Liberty), clocks left out."""
    for name, instance in netlist.instances.items():
        if instance.master in cells:
            continue
        for pin, net in instance.pins.items():
            if not Simulation.is_block_output(instance, pin) and pin != "clk":
                yield name, pin, net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the database that the patch edits")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="PORT=VALUE in functional mode")
    parser.add_argument("--scan-map", nargs="*", default=[], help="pairs of flop and scan flop, without suffix")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="ports that the layout rewired")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--check", help="check this patch instead of making one")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    if not args.check and not args.output:
        parser.error("give -o or --check")

    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    scan_map = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))

    cells = read_liberty(args.lib)
    say(f"{len(cells)} library cells")
    base = Netlist(args.base)
    revised = Netlist(args.revised)
    say(f"base {len(base.instances)} instances, revised {len(revised.instances)} instances")
    for netlist in (base, revised):
        unknown = {instance.master for instance in netlist.instances.values()
                   if instance.master not in cells and not instance.master.startswith("fakeram")}
        if unknown:
            raise SystemExit(f"eco_patch: {netlist.path} uses cells without Liberty: {sorted(unknown)[:5]}")

    stimulus = Stimulus()
    base_sim = Simulation(base, cells, stimulus, held)
    revised_sim = Simulation(revised, cells, stimulus, held)
    mask = stimulus.mask
    say(f"simulated {WIDTH} patterns")

    # Simulate the base with the patch, and compare every register's next state
    def check_patch(lines):
        differ = verify(base, revised_sim, cells, stimulus, held, lines)
        if differ:
            raise SystemExit(f"eco_patch: FAIL: with the patch, {len(differ)} register inputs differ from "
                             f"the revision, first {differ[0]}")
        say(f"check: with the patch, all {len(revised_sim.registers)} register inputs match the revision "
            f"on {WIDTH} patterns")

    if args.check:
        with open(args.check) as handle:
            check_patch([line for line in handle.read().splitlines() if line.strip()])
        return

    def flops(simulation):
        return {name: instance for name, instance in simulation.registers.items()
                if not cells[instance.master].clock_gate}

    def gates(simulation):
        return {name: instance for name, instance in simulation.registers.items()
                if cells[instance.master].clock_gate}

    # Find what changed: new flops, and flops, clock gates, ports and macro
    # pins whose input differs
    base_flops = flops(base_sim)
    revised_flops = flops(revised_sim)
    new_registers = sorted(set(revised_flops) - set(base_flops))
    changed = []
    for name, instance in revised_flops.items():
        if name in base_flops and revised_sim.net_value(instance.pins.get("D")) != base_sim.net_value(base_flops[name].pins.get("D")):
            changed.append((name, "D"))
    base_gates = gates(base_sim)
    for name, instance in gates(revised_sim).items():
        if name in base_gates:
            for pin in cells[instance.master].inputs:
                if pin in ("CLK", "SE"):
                    continue
                if revised_sim.net_value(instance.pins.get(pin)) != base_sim.net_value(base_gates[name].pins.get(pin)):
                    changed.append((name, pin))
    unmatched = sorted(set(base_flops) - set(revised_flops))
    problems = [f"output {port}" for port in revised.outputs
                if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted)
                and revised_sim.net_value(port) != base_sim.net_value(port)]
    macro_changes = []
    for name, pin, net in macro_inputs(revised, cells):
        base_instance = base.instances.get(name)
        if base_instance is None:
            problems.append(f"macro {name}")
        elif revised_sim.net_value(net) != base_sim.net_value(base_instance.pins.get(pin)):
            macro_changes.append((name, pin, net))
    say(f"{len(new_registers)} new registers, {len(changed)} changed register inputs, "
        f"{len(macro_changes)} changed macro inputs, {len(unmatched)} base registers without a match")
    for name in new_registers:
        say(f"  new {name}")
    for name, pin in changed:
        say(f"  changed {name}/{pin}")
    for name, pin, _ in macro_changes:
        say(f"  changed {name}/{pin}")
    for name in unmatched[:10]:
        say(f"  unmatched {name}")
    if problems:
        raise SystemExit(f"eco_patch: the revision changes what this patch does not handle: {problems[:5]}")

    # Index the nets of the database by value
    # Once the rectification below has rewired some loads, the nets after
    # them carry new values, so the index follows the patched netlist.
    by_value = defaultdict(list)
    base_memo = {}
    revised_memo = {}
    current = {}
    cost_memo = {}

    def index(simulation):
        current["sim"] = simulation
        current["avoid"] = set()
        cost_memo.clear()
        by_value.clear()
        base_memo.clear()
        for net, value in simulation.values.items():
            if not net.startswith("1'b"):
                by_value[value].append(net)

    index(base_sim)

    def base_reference(net):
        simulation = current["sim"]
        driver = simulation.driver.get(net)
        if driver is None:
            if net in base.inputs:
                return f"port:{net}"
            raise SystemExit(f"eco_patch: base net {net} has no driver")
        if driver[0] == "alias":
            return base_reference(driver[1])
        instance, pin = driver
        if instance.name not in base.instances:
            return f"net:{net}"
        return f"pin:{instance.name}/{pin}"

    def rank(candidate):
        simulation = current["sim"]
        driver = simulation.driver.get(candidate)
        master = driver[0].master if driver and isinstance(driver[0], Instance) else ""
        return (candidate in base.inputs, master.startswith(("BUF", "HB")), len(simulation.loads.get(candidate, [])),
                candidate)

    # A net of the same value and the same cut points, or its complement
    def reuse(net):
        value = revised_sim.net_value(net)
        if value in (0, mask):
            return None
        wanted = support(revised_sim, net, revised_memo)
        for inverted, key in ((False, value), (True, mask ^ value)):
            candidates = [candidate for candidate in by_value.get(key, [])
                          if candidate not in current["avoid"]
                          and support(current["sim"], candidate, base_memo) == wanted]
            if candidates:
                return inverted, min(candidates, key=rank)
        return None

    added = []
    copied = {}
    resolved = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    # An AND or an OR of a few existing nets, or of their complements, with
    # no cut point outside the revised net's own
    # The base often holds a revised function in parts, such as the page
    # bits of a tracker entry's address compare, which synthesis merged with
    # the line bits into one tree.
    decompose_limit = 12

    def copy_cost(net):
        """Gates that a copy of a revised net's cone would take, counting shared gates once a use."""
        if net in cost_memo:
            return cost_memo[net]
        cost_memo[net] = 0
        driver = revised_sim.driver.get(net)
        if driver is None or driver[0] == "alias" or reuse(net) is not None:
            return 0
        instance, _ = driver
        cell = cells.get(instance.master)
        if cell is None or cell.sequential:
            return 0
        cost = 1 + sum(copy_cost(instance.pins[pin]) for pin in cell.inputs if instance.pins.get(pin) is not None)
        cost_memo[net] = cost
        return cost

    def decompose(net, budget):
        value = revised_sim.net_value(net)
        if value in (0, mask):
            return None
        wanted = support(revised_sim, net, revised_memo)
        simulation = current["sim"]
        for kind in ("and", "or"):
            # An OR is the complement of an AND of complements
            target = value if kind == "and" else mask ^ value
            literals = []
            for candidate, candidate_value in simulation.values.items():
                if candidate.startswith("1'b") or candidate in current["avoid"]:
                    continue
                for inverted in (False, True):
                    literal = candidate_value ^ (mask if inverted else 0)
                    if kind == "or":
                        literal ^= mask
                    if literal == mask or target & (mask ^ literal):
                        continue
                    literals.append((literal, candidate, inverted))
            literals = [item for item in literals if support(simulation, item[1], base_memo) <= wanted]
            chosen = []
            covered = mask
            while covered != target and len(chosen) < decompose_limit:
                best = max(literals, key=lambda item: (covered & (mask ^ item[0])).bit_count(), default=None)
                if best is None or not covered & (mask ^ best[0]):
                    break
                chosen.append(best)
                covered &= best[0]
            inverters = sum(1 for item in chosen if item[2])
            if covered != target or len(chosen) < 2 or (len(chosen) + 1) // 3 + inverters >= budget:
                continue
            references = []
            for _, candidate, inverted in sorted(chosen, key=lambda item: item[1]):
                reference = base_reference(candidate)
                references.append(gate(args.inverter, [reference]) if inverted else reference)
            masters = {"and": ("AND2x2_ASAP7_75t_L", "AND3x1_ASAP7_75t_L", "AND4x1_ASAP7_75t_L"),
                       "or": ("OR2x2_ASAP7_75t_L", "OR3x1_ASAP7_75t_L", "OR4x1_ASAP7_75t_L")}[kind]
            while len(references) > 1:
                group = references[:4]
                references = references[4:] + [gate(masters[len(group) - 2], group)]
            say(f"decompose: {net} as the {kind.upper()} of {len(chosen)} nets")
            return references[0]
        return None

    def resolve(net):
        if net in resolved:
            return resolved[net]
        driver = revised_sim.driver.get(net)
        if driver is not None and driver[0] == "alias":
            resolved[net] = resolve(driver[1])
            return resolved[net]
        instance = driver[0] if driver else None
        is_new = instance is not None and instance.name in new_registers
        if not is_new:
            match = reuse(net)
            if match is not None:
                inverted, base_net = match
                reference = base_reference(base_net)
                if inverted:
                    output = f"net:{fresh('net')}"
                    added.append({"kind": "gate", "name": fresh("gate"), "master": args.inverter,
                                  "pins": {"A": reference, "Y": output}})
                    reference = output
                resolved[net] = reference
                return reference
        if instance is None and net in revised.inputs and net in base.inputs:
            resolved[net] = f"port:{net}"
            return resolved[net]
        if instance is None:
            raise SystemExit(f"eco_patch: revised net {net} has no driver and no match in the base")
        cell = cells[instance.master]
        if not is_new and not cell.sequential and copy_cost(net) > 1:
            reference = decompose(net, copy_cost(net))
            if reference is not None:
                resolved[net] = reference
                return reference
        if cell.sequential and not is_new:
            raise SystemExit(f"eco_patch: register {instance.name} of the revision has no match in the base")
        if is_new:
            stem, suffix = instance.master.split("_ASAP7")
            entry = {"kind": "register", "name": instance.name,
                     "master": scan_map.get(stem, stem) + "_ASAP7" + suffix, "pins": {}}
        else:
            entry = {"kind": "gate", "name": fresh("gate"), "master": instance.master, "pins": {}}
        entry["origin"] = current.get("origin", "")
        added.append(entry)
        copied[instance.name] = entry
        for pin in cell.outputs:
            pin_net = instance.pins.get(pin)
            if pin_net is not None:
                reference = f"net:{fresh('net')}"
                entry["pins"][pin] = reference
                resolved[pin_net] = reference
        for pin in cell.inputs:
            pin_net = instance.pins.get(pin)
            if pin_net is None:
                continue
            entry["pins"][pin] = "clock" if is_new and pin == "CLK" else resolve(pin_net)
        return resolved[net]

    # Rectify the changed inputs
    # A control net that many registers share (a load enable, a select)
    # often changes alone. Where one net of a changed input's cone can take
    # a revised net, or a small function of itself and at most two other
    # nets, and so give the revised value, its loads are rewired to that,
    # which mends every input that reads it. The farthest such net is tried
    # first, and a fix is kept only when the whole patched netlist no longer
    # differs at that input and differs nowhere new. Other inputs take their
    # revised cone whole.
    revised_inputs = {(name, pin): revised_sim.registers[name].pins[pin] for name, pin in changed}
    revised_inputs.update({(name, pin): net for name, pin, net in macro_changes})
    rewires = []

    def patch_lines(entries=None):
        lines = []
        for entry in added if entries is None else entries:
            pins = " ".join(f"{pin}={reference}" for pin, reference in sorted(entry["pins"].items()))
            lines.append(f"cell {entry['kind']} {entry['name']} {entry['master']} {pins}")
        lines.extend(f"rewire {name} {pin} {reference}" for name, pin, reference in rewires)
        return lines

    # Take back a trial's cells, rewires and resolutions
    def snapshot():
        return len(added), list(rewires), dict(resolved), dict(copied)

    def restore(saved):
        del added[saved[0]:]
        rewires[:] = saved[1]
        resolved.clear()
        resolved.update(saved[2])
        copied.clear()
        copied.update(saved[3])

    def differing(lines):
        return mismatch(base, revised_sim, cells, stimulus, held, lines)

    def gate(master, inputs):
        # One inverter serves every gate that wants the same net inverted
        if master == args.inverter:
            in_pin = cells[master].inputs[0]
            out_pin = next(iter(cells[master].outputs))
            for entry in added:
                if entry["master"] == master and entry["pins"].get(in_pin) == inputs[0] and out_pin in entry["pins"]:
                    return entry["pins"][out_pin]
        output = f"net:{fresh('net')}"
        pins = dict(zip(cells[master].inputs, inputs))
        pins[next(iter(cells[master].outputs))] = output
        added.append({"kind": "gate", "name": fresh("gate"), "master": master, "pins": pins,
                      "origin": current.get("origin", "")})
        return output

    # The cheapest single library cell for a function of two or three nets:
    # each of its inputs takes one of the nets or its complement, and each
    # complemented net counts as one inverter, which gate() shares
    single_cells = sorted(
        name for name, cell in cells.items()
        if not (cell.sequential or cell.clock_gate or len(cell.outputs) != 1 or not 2 <= len(cell.inputs) <= 4
                or not name.endswith("_ASAP7_75t_L") or name.startswith(("BUF", "INV", "HB", "TIE", "FA", "HA")))
        and next(iter(cell.outputs.values())) is not None)
    one_cell_memo = {}

    def one_cell(table, width):
        key = (tuple(sorted(table.items())), width)
        if key in one_cell_memo:
            return one_cell_memo[key]
        full = (1 << (1 << width)) - 1
        ones = sum(1 << minterm for minterm, value in table.items() if value == 1)
        zeros = sum(1 << minterm for minterm, value in table.items() if value == 0)
        columns = []
        for index in range(width):
            column = sum(1 << minterm for minterm in range(1 << width) if minterm >> index & 1)
            columns.append(((index, 1), column))
            columns.append(((index, 0), full ^ column))
        best = None
        for name in single_cells:
            function = revised_sim.function(cells[name], next(iter(cells[name].outputs)))
            pins = len(cells[name].inputs)
            for choice in itertools.product(columns, repeat=pins):
                output = function([column for _, column in choice], full) & full
                if output & ones != ones or output & zeros:
                    continue
                literals = [literal for literal, _ in choice]
                cost = (len({literal for literal in literals if not literal[1]}), pins, name)
                if best is None or cost < best[0]:
                    best = (cost, name, literals)
        one_cell_memo[key] = None if best is None else (best[1], best[2])
        return one_cell_memo[key]

    def build(cubes, references):
        inverted = {}
        terms = []
        for cube in cubes:
            literals = []
            for index, polarity in cube:
                if polarity:
                    literals.append(references[index])
                else:
                    if index not in inverted:
                        inverted[index] = gate(args.inverter, [references[index]])
                    literals.append(inverted[index])
            terms.append(literals[0] if len(literals) == 1 else
                         gate({2: "AND2x2_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L"}[len(literals)], literals))
        while len(terms) > 1:
            group = terms[:4]
            terms = terms[4:] + [gate({2: "OR2x2_ASAP7_75t_L", 3: "OR3x1_ASAP7_75t_L",
                                       4: "OR4x1_ASAP7_75t_L"}[len(group)], group)]
        return terms[0]

    new_outputs = {instance.pins[pin] for name in new_registers
                   for instance in [revised_flops[name]] for pin in cells[instance.master].outputs
                   if instance.pins.get(pin) is not None}

    def fixes(patched_sim, endpoint):
        """Trial fixes of an endpoint: (base net, how to make its new value), farthest first."""
        name, pin = endpoint
        net = patched_sim.netlist.instances[name].pins.get(pin)
        want = revised_sim.net_value(revised_inputs[endpoint])
        nets, order, gates = cone(patched_sim, net, 48, 40000)
        current = patched_sim.net_value(net)
        wrong = current ^ want
        paths = sensitized(patched_sim, net, order, gates)
        revised_nets = cone(revised_sim, revised_inputs[endpoint], 48, 40000)[0]
        pool = [(revised_sim.net_value(revised_net), ("revised", revised_net))
                for revised_net in revised_nets if revised_net in new_outputs]
        for revised_net in revised_nets:
            if len(pool) >= 160:
                break
            match = None if revised_net in new_outputs else reuse(revised_net)
            if match is not None and not match[0]:
                pool.append((patched_sim.net_value(match[1]), ("base", match[1])))
        # Nets that lie on a path to the input on every pattern where it is wrong, farthest first
        candidates = [candidate for candidate in reversed(nets)
                      if candidate in gates and paths.get(candidate, 0) & wrong == wrong]
        say(f"trace: {'/'.join(endpoint)} wrong on {wrong.bit_count()} patterns, cone of {len(nets)} nets, "
            f"{len(candidates)} on every wrong pattern's path, first {candidates[:3]}")
        within = {instance.name for instance, _ in gates.values()} | {name}
        proposals = []
        for candidate in candidates[:24]:
            low = forced_value(patched_sim, net, order, gates, candidate, 0)
            high = forced_value(patched_sim, net, order, gates, candidate, mask)
            # Patterns where the net decides and one of its values gives the revision; a second
            # change in the cone may spoil the others, and takes a fix of its own
            agree_low = mask ^ low ^ want
            agree_high = mask ^ high ^ want
            care = (low ^ high) & (agree_low | agree_high)
            if care & (current ^ want) == 0:
                continue
            needed = agree_high & care
            found = None
            for revised_net in revised_nets:
                value = revised_sim.net_value(revised_net)
                if (value ^ needed) & care == 0:
                    found = ("net", revised_net, False)
                elif ((mask ^ value) ^ needed) & care == 0:
                    found = ("net", revised_net, True)
                if found:
                    break
            if found is None:
                own = (patched_sim.net_value(candidate), ("base", candidate))
                for width in (1, 2):
                    for others in itertools.combinations(pool, width):
                        columns = [own] + list(others)
                        table = truth_table([value for value, _ in columns], needed, care, mask)
                        if table is not None:
                            found = ("function", [source for _, source in columns], cover(table, len(columns)),
                                     table)
                            break
                    if found:
                        break
            say(f"trace:   {candidate} decides {care.bit_count()} patterns: "
                f"{found[0] + ' ' + str(found[1]) if found else 'no replacement'}")
            if found:
                proposals.append((candidate, found, within))
        # Fixes that read a new register come first, since the new state is what the revision adds
        def reads_new(proposal):
            how = proposal[1]
            sources = [how[1]] if how[0] == "net" else [name for _, name in how[1]]
            return not any(source in new_outputs for source in sources)
        proposals = sorted(proposals, key=reads_new)[:12]

        # Counterparts: a revised net of the input's cone that the database lacks but a few cells
        # make, and the database net of fewer cut points on a wrong pattern's path that differs
        # from it least. Where the revision changes one operand bit of a wide compare, no net
        # lies on every wrong pattern's path, and the bit is mended where it enters.
        on_path = [(patched_sim.net_value(candidate), candidate) for candidate in nets
                   if candidate in gates and paths.get(candidate, 0) & wrong]
        counterparts = []
        for revised_net in revised_nets:
            if revised_net in new_outputs or reuse(revised_net) is not None or copy_cost(revised_net) > 4:
                continue
            value = revised_sim.net_value(revised_net)
            if value in (0, mask):
                continue
            wanted = support(revised_sim, revised_net, revised_memo)
            best = None
            for base_value, candidate in on_path:
                for inverted in (False, True):
                    differ = base_value ^ value ^ (mask if inverted else 0)
                    if not differ & paths[candidate] & wrong:
                        continue
                    distance = differ.bit_count()
                    if best is None or distance < best[0]:
                        if support(patched_sim, candidate, base_memo) <= wanted:
                            best = (distance, candidate, inverted)
            if best is not None:
                counterparts.append((best[0], best[1], ("net", revised_net, best[2])))
        counterparts.sort(key=lambda item: (item[0], item[1]))
        taken = {proposal[0] for proposal in proposals}
        for distance, candidate, how in counterparts:
            if len(proposals) >= 20:
                break
            if candidate in taken:
                continue
            taken.add(candidate)
            say(f"trace:   {candidate} differs from revised net {how[1]} on {distance} patterns")
            proposals.append((candidate, how, within))
        return proposals

    def make_fix(how):
        if how[0] == "net":
            _, revised_net, inverted = how
            reference = resolve(revised_net)
            return gate(args.inverter, [reference]) if inverted else reference
        _, sources, cubes, table = how
        if any(kind == "base" and name in current["avoid"] for kind, name in sources):
            return None
        references = [resolve(name) if kind == "revised" else base_reference(name) for kind, name in sources]
        if len(cubes) == 1 and len(cubes[0]) == 1:
            return build(cubes, references)
        match = one_cell(table, len(references))
        if match is None:
            return build(cubes, references)
        master, literals = match
        inputs = [references[index] if polarity else gate(args.inverter, [references[index]])
                  for index, polarity in literals]
        return gate(master, inputs)

    # Keep only the resolutions that still carry the revised value
    def revalidate(simulation):
        for net, reference in list(resolved.items()):
            kind, _, name = reference.partition(":")
            if kind == "pin":
                instance, _, pin = name.rpartition("/")
                target = simulation.netlist.instances[instance].pins.get(pin)
            else:
                target = name
            if net not in new_outputs and simulation.net_value(target) != revised_sim.net_value(net):
                del resolved[net]

    for name in new_registers:
        instance = revised_flops[name]
        current["origin"] = f"new register {name}"
        for pin in cells[instance.master].outputs:
            if instance.pins.get(pin) is not None:
                resolve(instance.pins[pin])
    remaining = differing(patch_lines())
    say(f"{len(remaining)} inputs differ before rectification, on {sum(remaining.values())} input patterns")
    fixed_by_nets = 0
    tries_each = 20
    direct = set()
    patched_sim = None
    while set(remaining) - direct:
        endpoint = max(set(remaining) - direct, key=lambda item: (remaining[item], item))
        if endpoint not in revised_inputs:
            # An input that a fix disturbed takes the revision's net too
            revised_instance = revised.instances.get(endpoint[0])
            if revised_instance is None or revised_instance.pins.get(endpoint[1]) is None:
                raise SystemExit(f"eco_patch: {'/'.join(endpoint)} differs and the revision has no such pin")
            revised_inputs[endpoint] = revised_instance.pins[endpoint[1]]
        if patched_sim is None:
            patched_sim = Simulation(patched_netlist(base, patch_lines()), cells, stimulus, held)
            index(patched_sim)
            revalidate(patched_sim)
        kept = False
        trials = []
        for candidate, how, within in fixes(patched_sim, endpoint)[:tries_each]:
            every = [(instance.name, pin) for instance, pin in patched_sim.loads.get(candidate, [])
                     if instance.name in base.instances]
            trials.append((candidate, how, every))
            near = [load for load in every if load[0] in within]
            if near and len(near) < len(every):
                trials.append((candidate, how, near))
        # Judge every trial by the patterns left in all, and keep the best
        def apply(how, loads):
            current["origin"] = f"fix of {'/'.join(endpoint)}"
            # The new value may not come from anything that the rewired loads drive
            current["avoid"] = fanout(patched_sim, [name for name, _ in loads])
            for net, reference in list(resolved.items()):
                kind, _, target = reference.partition(":")
                if kind == "pin":
                    instance, _, pin = target.rpartition("/")
                    target = patched_sim.netlist.instances[instance].pins.get(pin)
                if target in current["avoid"]:
                    del resolved[net]
            reference = make_fix(how)
            current["avoid"] = set()
            if reference is None:
                return None
            for instance_name, pin in loads:
                rewires[:] = [rewire for rewire in rewires if rewire[:2] != (instance_name, pin)]
                rewires.append((instance_name, pin, reference))
            return reference

        ranked = []
        for number, (candidate, how, loads) in enumerate(trials):
            saved = snapshot()
            reference = apply(how, loads)
            try:
                if reference is None:
                    raise Unsettled("eco_patch: the fix reads what it drives")
                after = trial_mismatch(patched_sim, revised_sim, remaining, added[saved[0]:],
                                       [(instance_name, pin, reference) for instance_name, pin in loads])
            except Unsettled:
                after = None
            cost = len(added) - saved[0]
            if after is not None:
                say(f"trial: {candidate} at {len(loads)} loads, {cost} cells: "
                    f"{len(set(after) - set(remaining))} new inputs differ, {after.get(endpoint, 0)} of "
                    f"{remaining[endpoint]} patterns left at this input, {sum(after.values())} of "
                    f"{sum(remaining.values())} in all")
                # The most patterns mended a cell first
                gain = sum(remaining.values()) - sum(after.values())
                if after.get(endpoint, 0) < remaining[endpoint] and gain > 0:
                    ranked.append(((-gain / (cost + 1), sum(after.values())), number))
            restore(saved)
        # A trial does not see a loop through the rewired loads, so the fix is simulated whole
        for _, number in sorted(ranked):
            candidate, how, loads = trials[number]
            saved = snapshot()
            after = None
            if apply(how, loads) is not None:
                try:
                    after = differing(patch_lines())
                except Unsettled:
                    say(f"trial: {candidate} makes a loop")
            if after is None or after.get(endpoint, 0) >= remaining[endpoint] \
                    or sum(after.values()) >= sum(remaining.values()):
                if after is not None:
                    say(f"trial: {candidate} leaves {sum(after.values())} patterns in a whole simulation")
                restore(saved)
                continue
            say(f"fix: {candidate} at {len(loads)} loads takes {how[0]} "
                f"{how[1] if how[0] == 'net' else [name for _, name in how[1]]}, "
                f"{len(set(remaining) - set(after))} inputs mended, {len(set(after) - set(remaining))} others changed, "
                f"{sum(after.values())} patterns left, {len(added) - saved[0]} cells")
            remaining = after
            fixed_by_nets += 1
            patched_sim = None
            kept = True
            break
        if not kept:
            say(f"no shared fix for {'/'.join(endpoint)}")
            direct.add(endpoint)
    final_sim = Simulation(patched_netlist(base, patch_lines()), cells, stimulus, held)
    index(final_sim)
    revalidate(final_sim)
    for endpoint in sorted(remaining):
        name, pin = endpoint
        rewires[:] = [rewire for rewire in rewires if rewire[:2] != endpoint]
        rewires.append((name, pin, resolve(revised_inputs[endpoint])))
    say(f"rectified with {fixed_by_nets} replaced nets, {len(remaining)} inputs take their revised cone whole")

    # Copy the new registers' cones again on the rectified netlist
    # A cone copied before the rectification could reuse only nets that
    # carried the revised value then, such as none of the tracker's address
    # compares before the address select was mended.
    final_sim = Simulation(patched_netlist(base, patch_lines()), cells, stimulus, held)
    index(final_sim)
    for net, reference in list(resolved.items()):
        if reference.startswith("net:") and net not in new_outputs:
            del resolved[net]
    for entry in added:
        if entry["kind"] != "register":
            continue
        instance = revised_flops[entry["name"]]
        current["origin"] = f"new register {entry['name']}"
        for pin in cells[instance.master].inputs:
            if pin != "CLK" and instance.pins.get(pin) is not None:
                entry["pins"][pin] = resolve(instance.pins[pin])

    # Sweep the copied gates that nothing reads
    while True:
        read = {reference for entry in added for pin, reference in entry["pins"].items()
                if pin in cells[entry["master"]].inputs}
        read.update(reference for _, _, reference in rewires)
        unread = [entry for entry in added if entry["kind"] == "gate"
                  and not any(reference in read for pin, reference in entry["pins"].items()
                              if pin in cells[entry["master"]].outputs)]
        if not unread:
            break
        for entry in unread:
            added.remove(entry)

    # Leave unread outputs of copied gates open
    read = {reference for entry in added for pin, reference in entry["pins"].items()
            if pin in cells[entry["master"]].inputs}
    read.update(reference for _, _, reference in rewires)
    for entry in added:
        if entry["kind"] == "gate":
            for pin in [pin for pin in entry["pins"] if pin in cells[entry["master"]].outputs]:
                if entry["pins"][pin] not in read:
                    del entry["pins"][pin]

    registers = [entry for entry in added if entry["kind"] == "register"]
    new_gates = [entry for entry in added if entry["kind"] == "gate"]
    origins = defaultdict(int)
    for entry in new_gates:
        origins[entry.get("origin") or "other"] += 1
    for origin, count in sorted(origins.items(), key=lambda item: -item[1]):
        say(f"cells: {count} for {origin}")
    say(f"patch: {len(registers)} registers, {len(new_gates)} gates, {len(rewires)} pins rewired")
    if len(added) > args.limit:
        raise SystemExit(f"eco_patch: {len(added)} cells exceed the limit of {args.limit}")
    lines = patch_lines(registers + new_gates)
    check_patch(lines)
    with open(args.output, "w") as handle:
        handle.write("".join(f"{line}\n" for line in lines))
    say(f"wrote {args.output}")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
        except SystemExit as error:
            status.append(error.code)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if status and status[0] not in (0, None):
        print(status[0] if isinstance(status[0], str) else f"eco_patch: exit {status[0]}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
"""Functional ECO patch from two netlists"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
import threading
from collections import defaultdict

import numpy

# Simulation width and the stimulus mix. Each register group (a register's
# name without its bit index) takes one density a pattern, so that wide
# compares of two groups, which uniform patterns never satisfy, still fire.
WIDTH = 8192
DENSITIES = ((0.5, 0.5), (1 / 64, 0.25), (63 / 64, 0.25))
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

    @staticmethod
    def generator(key):
        return numpy.random.default_rng(int.from_bytes(hashlib.sha256(f"{SEED}:{key}".encode()).digest()[:8], "big"))

    def densities(self, group):
        if group not in self.group_density:
            choices = numpy.array([density for density, _ in DENSITIES])
            weights = numpy.array([weight for _, weight in DENSITIES])
            self.group_density[group] = self.generator(f"group:{group}").choice(choices, size=WIDTH, p=weights)
        return self.group_density[group]

    def value(self, key, group):
        bits = self.generator(key).random(WIDTH) < self.densities(group)
        return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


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
            raise SystemExit(f"eco_patch: {len(stuck)} gates of {self.netlist.path} never settle, first {stuck[0]}")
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


def verify(base, revised_sim, cells, stimulus, held, lines):
    """Registers whose next state differs between the patched base and the revision."""
    patched_sim = Simulation(patched_netlist(base, lines), cells, stimulus, held)
    differ = []
    for name, instance in revised_sim.registers.items():
        cell = cells[instance.master]
        other = patched_sim.registers.get(name)
        if other is None:
            differ.append(f"{name} is missing")
            continue
        pins = [pin for pin in cell.inputs if pin not in ("CLK", "SE")] if cell.clock_gate else ["D"]
        for pin in pins:
            if revised_sim.net_value(instance.pins.get(pin)) != patched_sim.net_value(other.pins.get(pin)):
                differ.append(f"{name}/{pin}")
    return differ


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
    for name, instance in revised.instances.items():
        if instance.master in cells:
            continue
        base_instance = base.instances.get(name)
        for pin, net in instance.pins.items():
            if Simulation.is_block_output(instance, pin) or pin == "clk":
                continue
            if base_instance is None or revised_sim.net_value(net) != base_sim.net_value(base_instance.pins.get(pin)):
                problems.append(f"macro pin {name}/{pin}")
    say(f"{len(new_registers)} new registers, {len(changed)} changed register inputs, "
        f"{len(unmatched)} base registers without a match")
    for name in new_registers:
        say(f"  new {name}")
    for name, pin in changed:
        say(f"  changed {name}/{pin}")
    for name in unmatched[:10]:
        say(f"  unmatched {name}")
    if problems:
        raise SystemExit(f"eco_patch: the revision changes what this patch does not handle: {problems[:5]}")

    # Index the base nets by value
    by_value = defaultdict(list)
    for net, value in base_sim.values.items():
        if not net.startswith("1'b"):
            by_value[value].append(net)
    base_memo = {}
    revised_memo = {}

    def base_reference(net):
        driver = base_sim.driver.get(net)
        if driver is None:
            if net in base.inputs:
                return f"port:{net}"
            raise SystemExit(f"eco_patch: base net {net} has no driver")
        if driver[0] == "alias":
            return base_reference(driver[1])
        instance, pin = driver
        return f"pin:{instance.name}/{pin}"

    def rank(candidate):
        driver = base_sim.driver.get(candidate)
        master = driver[0].master if driver and isinstance(driver[0], Instance) else ""
        return (candidate in base.inputs, master.startswith(("BUF", "HB")), len(base_sim.loads.get(candidate, [])), candidate)

    # A base net of the same value and the same cut points, or its complement
    def reuse(net):
        value = revised_sim.net_value(net)
        if value in (0, mask):
            return None
        wanted = support(revised_sim, net, revised_memo)
        for inverted, key in ((False, value), (True, mask ^ value)):
            candidates = [candidate for candidate in by_value.get(key, [])
                          if support(base_sim, candidate, base_memo) == wanted]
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
        if instance is None:
            raise SystemExit(f"eco_patch: revised net {net} has no driver and no match in the base")
        cell = cells[instance.master]
        if cell.sequential and not is_new:
            raise SystemExit(f"eco_patch: register {instance.name} of the revision has no match in the base")
        if is_new:
            stem, suffix = instance.master.split("_ASAP7")
            entry = {"kind": "register", "name": instance.name,
                     "master": scan_map.get(stem, stem) + "_ASAP7" + suffix, "pins": {}}
        else:
            entry = {"kind": "gate", "name": fresh("gate"), "master": instance.master, "pins": {}}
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

    for name in new_registers:
        instance = revised_flops[name]
        for pin in cells[instance.master].outputs:
            if instance.pins.get(pin) is not None:
                resolve(instance.pins[pin])
    rewires = [(name, pin, resolve(revised_sim.registers[name].pins[pin])) for name, pin in changed]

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
    say(f"patch: {len(registers)} registers, {len(new_gates)} gates, {len(rewires)} pins rewired")
    if len(added) > args.limit:
        raise SystemExit(f"eco_patch: {len(added)} cells exceed the limit of {args.limit}")
    lines = []
    for entry in registers + new_gates:
        pins = " ".join(f"{pin}={reference}" for pin, reference in sorted(entry["pins"].items()))
        lines.append(f"cell {entry['kind']} {entry['name']} {entry['master']} {pins}")
    lines.extend(f"rewire {name} {pin} {reference}" for name, pin, reference in rewires)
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

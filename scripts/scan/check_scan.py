#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py -- scan chains traced in the netlist and shifted
# ----------------------------------------------------------------------------

import argparse
import json
import random
import re
from collections import defaultdict

# ============================================================================
# Settings
# ============================================================================

EXTRA_CYCLES = 300     # shift cycles beyond the longest chain, all compared
SEED         = 20260
CLOCK_GATE   = "ICGx1_ASAP7_75t_R"
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
CHAIN_CLOCKS = {"lkf_part": ["clk"] * 8, "lkf_top": ["clk"] * 8 + ["reg_clk"]}

TOKEN = re.compile(
    r"(//[^\n]*|/\*.*?\*/)"            # comment
    r"|\\(\S+)"                        # escaped identifier
    r"|(\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)"  # sized constant
    r"|([A-Za-z_][A-Za-z0-9_$]*)"      # identifier
    r"|(\d+)"                          # number
    r"|(\S)",                          # punctuation
    re.S)


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}       # port bit -> input or output
        self.vectors = {}          # name -> (msb, lsb)
        self.port_order = []       # port names, as declared
        self.instances = []        # (master, name, {pin bit: net})
        self.aliases = []          # (net, net) from assign statements

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, constant, identifier, number, mark = match.groups()
        if comment:
            continue
        if escaped:
            yield ("name", escaped)
        elif constant:
            yield ("constant", constant)
        elif identifier:
            yield ("name", identifier)
        elif number:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("netlist ends early")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{item[1]}' (token {self.position})")
        self.position += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass


def constant_bits(text):
    size, _, rest = text.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"h": 16, "o": 8, "d": 10}[base])
        digits = format(value, "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"<{digit}>" for digit in digits]


def read_range(reader):
    reader.take("[")
    msb = int(reader.take()[1])
    reader.take(":")
    lsb = int(reader.take()[1])
    reader.take("]")
    return msb, lsb


def read_expression(reader, module):
    """Bits of a connection, most significant first."""
    kind, text = reader.peek()
    if text == "{":
        reader.take()
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.take()[1] == "}":
                return bits
    if kind == "constant":
        reader.take()
        return constant_bits(text)
    if kind == "name":
        reader.take()
        if reader.peek()[1] != "[":
            return module.bits(text)
        reader.take("[")
        first = int(reader.take()[1])
        if reader.peek()[1] == ":":
            reader.take()
            last = int(reader.take()[1])
            reader.take("]")
            step = -1 if first >= last else 1
            return [f"{text}[{index}]" for index in range(first, last + step, step)]
        reader.take("]")
        return [f"{text}[{first}]"]
    if text == ")":
        return []
    raise NetlistError(f"unreadable connection at '{text}'")


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        reader = Reader(text)
        while reader.peek()[0] != "end":
            if reader.take()[1] != "module":
                raise NetlistError(f"{path}: text outside a module")
            module = Module(reader.take()[1])
            if reader.peek()[1] == "(":
                reader.take()
                while (item := reader.take())[1] != ")":
                    if item[0] == "name":
                        module.port_order.append(item[1])
            reader.take(";")
            read_body(reader, module)
            modules[module.name] = module
    return modules


def read_body(reader, module):
    while True:
        kind, text = reader.take()
        if text == "endmodule":
            return
        if text in ("input", "output", "inout", "wire"):
            span = read_range(reader) if reader.peek()[1] == "[" else None
            while True:
                name = reader.take()[1]
                if span:
                    module.vectors[name] = span
                if text != "wire":
                    for bit in module.bits(name):
                        module.directions[bit] = text
                if reader.take()[1] == ";":
                    break
        elif text == "assign":
            left = read_expression(reader, module)
            reader.take("=")
            right = read_expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            module.aliases += list(zip(left, right))
        elif kind == "name":
            name = reader.take()[1]
            reader.take("(")
            pins = {}
            while True:
                item = reader.take()
                if item[1] == ")":
                    break
                if item[1] == ",":
                    continue
                if item[1] != ".":
                    raise NetlistError(f"{module.name}/{name}: positional connections are not read")
                pin = reader.take()[1]
                reader.take("(")
                pins[pin] = read_expression(reader, module)
                reader.take(")")
            reader.take(";")
            module.instances.append((text, name, pins))
        else:
            raise NetlistError(f"{module.name}: unexpected '{text}'")


# ============================================================================
# Connectivity
# ============================================================================

class View:
    """Loads and drivers of every net of one module, assigns merged."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.outputs = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, bits in self.pin_bits(master, pins, modules).items():
                for bit_pin, net in bits:
                    if net.startswith("<"):
                        continue
                    self.loads[self.find(net)].append((index, bit_pin))
        self.port_of = {}
        for bit, direction in module.directions.items():
            self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def pin_bits(master, pins, modules):
        """{pin: [(pin bit, net)]}, with buses of known modules split by bit."""
        found = {}
        child = modules.get(master)
        for pin, nets in pins.items():
            if child and pin in child.vectors:
                names = child.bits(pin)
                if len(names) != len(nets):
                    raise NetlistError(f"{master}.{pin}: {len(nets)} bits connected to {len(names)}")
                found[pin] = list(zip(names, nets))
            elif len(nets) == 1:
                found[pin] = [(pin, nets[0])]
            elif nets:
                found[pin] = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
        return found

    def drivers(self, net, modules):
        """Cell and module outputs on a net, and the module's input port."""
        found = [bit for bit, direction in self.port_of.get(net, []) if direction == "input"]
        for instance, pin in self.loads.get(net, []):
            master, name, _ = self.module.instances[instance]
            child = modules.get(master)
            output = child.directions.get(pin) == "output" if child else pin in CELL_OUTPUTS
            if output:
                found.append(f"{plain(name)}/{pin}")
        return found

    def net_of(self, instance, pin_bit, modules):
        master, _, pins = self.module.instances[instance]
        for bits in self.pin_bits(master, pins, modules).values():
            for name, net in bits:
                if name == pin_bit:
                    return None if net.startswith("<") else self.find(net)
        return None


def kind_of(master, modules):
    if master in modules:
        return "module"
    if master.startswith("SDF"):
        return "flop"
    if master.startswith(("DFF", "DHL", "DLL")):
        return "plain"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return "logic"


# ============================================================================
# Chain trace
# ============================================================================

def plain(name):
    return name.replace("\\", "")


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.views = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self.modules[name], self.modules)
        return self.views[name]

    def next_stop(self, module_name, net, number):
        """The one scan terminal that a net reaches through buffers and inverters."""
        view = self.view(module_name)
        stops, frontier, seen = [], [(net, 0)], set()
        while frontier:
            current, inversion = frontier.pop()
            if current in seen:
                continue
            seen.add(current)

            # A second driver, such as a tie left on a scan output, is a
            # short in the netlist even where a simulator picks one driver.
            drivers = view.drivers(current, self.modules)
            if len(drivers) > 1:
                raise NetlistError(f"chain {number}: net {plain(current)} of {module_name} has "
                                   f"{len(drivers)} drivers ({', '.join(drivers)})")
            for bit, direction in view.port_of.get(current, []):
                if direction == "output" and bit.startswith("scan_out["):
                    stops.append(("up", bit, inversion))
            for instance, pin in view.loads.get(current, []):
                master, name, _ = view.module.instances[instance]
                kind = kind_of(master, self.modules)
                if kind == "flop" and pin == "SI":
                    stops.append(("flop", instance, inversion))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = view.net_of(instance, "Y", self.modules)
                    if output is not None:
                        frontier.append((output, inversion ^ (kind == "inverter")))
                elif kind == "module" and pin.startswith("scan_in["):
                    stops.append(("down", (instance, pin), inversion))
        return stops

    def chain(self, number):
        """(flop names in shift order, inversions) of one chain, or a NetlistError."""
        top = self.view(self.top)
        port = f"scan_in[{number}]"
        if port not in top.module.directions:
            raise NetlistError(f"no port {port}")
        stack = [(self.top, "")]       # (module, instance path) of each level entered
        net = top.find(port)
        flops, inversions, where = [], 0, port
        while True:
            module_name, path = stack[-1]
            stops = self.next_stop(module_name, net, number)
            if not stops:
                raise NetlistError(f"chain {number} is open after {where}")
            if len(stops) > 1:
                raise NetlistError(f"chain {number} branches after {where}")
            kind, target, inversion = stops[0]
            inversions += inversion
            view = self.view(module_name)
            if kind == "flop":
                _, name, _ = view.module.instances[target]
                where = path + plain(name)
                flops.append(where)
                inversions += 1
                net = view.net_of(target, "QN", self.modules)
                if net is None:
                    raise NetlistError(f"chain {number}: {where} has no QN net")
                if len(flops) > 200000:
                    raise NetlistError(f"chain {number} loops")
            elif kind == "down":
                instance, pin = target
                master, name, _ = view.module.instances[instance]
                stack.append((master, path + plain(name) + "/"))
                net = self.view(master).find(pin)
                where = path + plain(name) + "/" + pin
            else:
                if len(stack) == 1:
                    if target != f"scan_out[{number}]":
                        raise NetlistError(f"chain {number} ends at {target}")
                    return flops, inversions
                stack.pop()
                parent_name, parent_path = stack[-1]
                parent = self.view(parent_name)
                child_path = path[len(parent_path):-1]
                instance = next(index for index, (_, name, _) in enumerate(parent.module.instances)
                                if plain(name) == child_path)
                net = parent.net_of(instance, target, self.modules)
                where = path + target
                if net is None:
                    raise NetlistError(f"chain {number}: {where} is unconnected")

    def flop_count(self, module_name, wanted="flop"):
        count = 0
        for master, _, _ in self.modules[module_name].instances:
            kind = kind_of(master, self.modules)
            if kind == wanted:
                count += 1
            elif kind == "module":
                count += self.flop_count(master, wanted)
        return count


def read_chain_list(path, partition=None):
    """Flop names of each chain. With a partition's list, an element u_partN
    stands for that partition's chain of the same index."""
    chains = defaultdict(list)
    elements = defaultdict(int)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise NetlistError(f"{path} line {number}: unparsed: {line}")
        chain, order = int(fields[0]), int(fields[1])
        if order != elements[chain]:
            raise NetlistError(f"{path} line {number}: chain {chain} out of order")
        elements[chain] += 1
        element = plain(fields[2])
        if partition is not None and re.fullmatch(r"u_part\d+", element):
            chains[chain] += [f"{element}/{name}" for name in partition.get(chain, [])]
        else:
            chains[chain].append(element)
    return chains


# ============================================================================
# Steps
# ============================================================================

def first_difference(listed, traced):
    for position, (expected, found) in enumerate(zip(listed, traced)):
        if expected != found:
            return f" at position {position}: {found} where the list has {expected}"
    return f": {len(traced)} flops traced, {len(listed)} listed"


def prepare(arguments):
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    tracer = Tracer(modules, arguments.top)
    partition = read_chain_list(arguments.part_chain_list) if arguments.part_chain_list else None
    listed = read_chain_list(arguments.chain_list, partition) if arguments.chain_list else None

    chains = []
    for number, clock in enumerate(CHAIN_CLOCKS[arguments.top]):
        entry = {"chain": number, "clock": clock, "error": None, "flops": 0, "inverted": 0}
        try:
            flops, inversions = tracer.chain(number)
            entry.update(flops=len(flops), inverted=inversions % 2, names=flops)
            if listed is not None and listed.get(number) != flops:
                entry["error"] = f"chain {number} differs from the chain list{first_difference(listed.get(number, []), flops)}"
        except NetlistError as error:
            entry["error"] = str(error)
        chains.append(entry)

    traced = [name for entry in chains for name in entry.get("names", [])]
    total = tracer.flop_count(arguments.top)
    plain = tracer.flop_count(arguments.top, "plain")
    longest = max([entry["flops"] for entry in chains] + [0])
    cycles = longest + EXTRA_CYCLES

    # Stimulus, one line a cycle, chain 0 in the last column
    generator = random.Random(SEED)
    width = len(chains)
    stimulus = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    with open(arguments.stimulus, "w") as handle:
        handle.write("\n".join(stimulus) + "\n")

    # Models of the clock gates that read_liberty leaves out
    gates = sorted({master for module in modules.values() for master, _, _ in module.instances
                    if master.startswith("ICG") and master != CLOCK_GATE})
    with open(arguments.gates, "w") as handle:
        for master in gates:
            handle.write(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  {CLOCK_GATE} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                         "endmodule\n")

    for entry in chains:
        entry.pop("names", None)
    expected = {"level": arguments.top, "cycles": cycles, "scan_flops": total, "plain_flops": plain,
                "traced_flops": len(traced), "distinct_flops": len(set(traced)), "chains": chains}
    with open(arguments.expected, "w") as handle:
        json.dump(expected, handle, indent=1)
    print(f"traced {len(traced)} of {total} scan flops on {width} chains, {cycles} shift cycles, "
          f"{plain} flops and latches without scan")


def read_responses(pairs, width, lines):
    """{clock: columns} from CLOCK=PATH arguments, one simulation run each."""
    responses = {}
    for pair in pairs:
        clock, _, path = pair.partition("=")
        if not path:
            raise NetlistError(f"--response {pair} is not CLOCK=PATH")
        responses[clock] = read_columns(path, width, lines)
    return responses


def read_columns(path, width, lines):
    try:
        rows = open(path).read().split()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if len(rows) != lines or any(len(row) != width or set(row) - set("01") for row in rows):
        raise NetlistError(f"{path}: expected {lines} lines of {width} bits, found {len(rows)}")
    return ["".join(row[width - 1 - chain] for row in rows) for chain in range(width)]


def relation(stimulus, response):
    """The (flops, inverted) for which the response repeats the stimulus."""
    flipped = stimulus.translate(str.maketrans("01", "10"))
    for delay in range(0, len(response) - EXTRA_CYCLES + 1):
        seen = response[delay:]
        for inverted, source in ((0, stimulus), (1, flipped)):
            if seen[:len(source)] == source[:len(seen)]:
                return delay, inverted
    return None


def judge(arguments):
    try:
        expected = json.load(open(arguments.expected))
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {arguments.expected}: {error}")
    chains = expected["chains"]
    width, cycles = len(chains), expected["cycles"]
    stimulus = read_columns(arguments.stimulus, width, cycles)
    responses = read_responses(arguments.response, width, cycles + 1)

    failures, rows = [], []
    for entry in chains:
        number, flops, inverted, clock = entry["chain"], entry["flops"], entry["inverted"], entry["clock"]
        if clock not in responses:
            raise NetlistError(f"no simulation run with {clock} for chain {number}")
        response = responses[clock]
        found = relation(stimulus[number], response[number])
        shifted = "none" if found is None else f"{found[0]}{' inverted' if found[1] else ''}"
        behaviour = ("no consistent shift" if found is None else
                     f"a chain of {found[0]} flops{', inverted' if found[1] else ''}")
        compared = cycles + 1 - flops
        wrong = sum(response[number][flops + k] != str(int(stimulus[number][k]) ^ inverted)
                    for k in range(compared)) if entry["error"] is None else compared
        if entry["error"]:
            failures.append(entry["error"])
        elif wrong:
            failures.append(f"chain {number}: {wrong} of {compared} bits wrong, "
                            f"the simulation shows {behaviour}")
        rows.append(f"{number:<6} {clock:>8} {flops:>6} {'yes' if inverted else 'no':>9} {shifted:>16} "
                    f"{compared:>9} {wrong:>7}")
    if expected["traced_flops"] != expected["scan_flops"] or expected["distinct_flops"] != expected["traced_flops"]:
        failures.append(f"{expected['traced_flops']} flops on chains ({expected['distinct_flops']} distinct) "
                        f"of {expected['scan_flops']} scan flops")

    if expected["plain_flops"]:
        failures.append(f"{expected['plain_flops']} flops and latches are not scan flops")

    with open(arguments.report, "w") as handle:
        handle.write(f"level {expected['level']}\n")
        handle.write(f"scan_flops {expected['scan_flops']} traced {expected['traced_flops']} "
                     f"without_scan {expected['plain_flops']}\n")
        handle.write(f"shift_cycles {cycles}\n\n")
        handle.write(f"{'chain':<6} {'clock':>8} {'flops':>6} {'inverted':>9} {'simulated':>16} "
                     f"{'compared':>9} {'wrong':>7}\n")
        handle.write("\n".join(rows) + "\n")
        for failure in failures:
            handle.write(f"FAIL: {failure}\n")

    level = expected["level"]
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"FAIL scan shift {level}: {len(failures)} of its items failed, see {arguments.report}")
        raise SystemExit(1)
    print(f"PASS scan shift {level}: {width} chains, {expected['scan_flops']} flops, "
          f"at least {cycles + 1 - max(entry['flops'] for entry in chains)} bits a chain, "
          f"each chain shifted by its own clock ({', '.join(sorted(responses))})")


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift check")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--top", required=True, choices=sorted(CHAIN_CLOCKS))
    first.add_argument("--netlist", required=True, nargs="+")
    first.add_argument("--chain-list")
    first.add_argument("--part-chain-list")
    first.add_argument("--stimulus", required=True)
    first.add_argument("--gates", required=True)
    first.add_argument("--expected", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--expected", required=True)
    second.add_argument("--stimulus", required=True)
    second.add_argument("--response", required=True, action="append", help="CLOCK=PATH, once for each run")
    second.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        prepare(arguments) if arguments.step == "prepare" else judge(arguments)
    except NetlistError as error:
        print(f"FAIL scan shift: {error}")
        raise SystemExit(1)


if __name__ == "__main__":
    main()

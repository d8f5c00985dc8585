# ---------------------------------------------------------------
# scan_report.py: stagger slot shares and scan chain lengths
# ---------------------------------------------------------------
import argparse
import collections
import gzip
import re
import sys

GROUPS = 5
CHAINS_PER_GROUP = 8
TOP_GROUP = 4
MAX_SLOT_SHARE = 30.0
MAX_CHAIN_SPREAD = 5.0

SCAN_FLOP = re.compile(r"SDFH")
PLAIN_FLOP = re.compile(r"(DFF|SDFL)")
PASS_CELL = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_MUX = re.compile(r"AO22")
GROUP_ROOT = re.compile(r"u_stagger\.g_group\[(\d)\]\.")
NON_SCAN = re.compile(r"u_stagger\.")
FIRST_STAGE = re.compile(r"stage1_q")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


class ReportError(Exception):
    pass


# ===============================================================
# Liberty pin directions
# ===============================================================

def read_directions(paths):
    """Returns {cell: {pin: direction}} from Liberty files, buses included."""
    directions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error}")
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and pin not in directions[cell]:
                directions[cell][pin] = match.group(1)
    if not directions:
        raise ReportError("no cells in the Liberty files")
    return directions


# ===============================================================
# Netlist
# ===============================================================

class Netlist:
    """One flat module: its ports, instances and the nets between them."""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.assigned_from = {}
        self.name = None
        self._parse(path)
        self._connect()

    def _parse(self, path):
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self.assigns = []
        position = 0
        modules = 0
        while position < len(tokens):
            try:
                end = tokens.index(";", position)
            except ValueError:
                end = len(tokens)
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            head = statement[0]
            if head == "endmodule":
                statement = statement[1:]
                if not statement:
                    continue
                head = statement[0]
            if head == "module":
                modules += 1
                self.name = statement[1]
            elif head in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif head == "assign":
                self.assigns.append(statement)
            else:
                self._instance(statement)
        if modules != 1:
            raise ReportError(f"{path} holds {modules} modules, not one flat module")

    def _declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if width:
                self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind

    def _bits(self, tokens):
        """Expands a connection (name, bit, range or concatenation) into bits, MSB first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                size = int(token.split("'")[0])
                bits.extend([f"const:{token}"] * size)
                position += 1
                continue
            name = token.lstrip("\\")
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                    position += 6
                else:
                    bits.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(name)
            position += 1
        return bits

    def _instance(self, statement):
        if len(statement) < 3 or statement[2] != "(":
            raise ReportError(f"{self.path}: unparsed statement {' '.join(statement[:6])}")
        cell, name = statement[0], statement[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self._bits(statement[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def _connect(self):
        for name, kind in self.ports.items():
            for bit in self._bits([name]):
                if kind == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            cell_pins = self.directions.get(cell)
            if cell_pins is None and not pins:
                continue
            if cell_pins is None:
                raise ReportError(f"{self.path}: no Liberty cell {cell} for {name}")
            for pin, bits in pins.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    raise ReportError(f"{self.path}: cell {cell} has no pin {pin}")
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if bit.startswith("const:"):
                        continue
                    if direction == "output":
                        if bit in self.drivers:
                            raise ReportError(f"{self.path}: net {bit} has several drivers")
                        self.drivers[bit] = (name, pin_bit)
                    else:
                        self.loads[bit].append((name, pin_bit))
        for statement in self.assigns:
            equals = statement.index("=")
            left = self._bits(statement[1:equals])
            right = self._bits(statement[equals + 1:])
            if len(left) != len(right):
                raise ReportError(f"{self.path}: unparsed assign {' '.join(statement)}")
            for target, source in zip(left, right):
                self.loads[source].append(("assign", target))
                self.assigned_from[target] = source

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        pins = self.instances[name][1]
        if pin in pins:
            return pins[pin][0]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        return None

    def forward(self, net, stop):
        """Follows a net through buffers, inverters and assigns, to the first pins
        that stop() accepts. Returns [(instance, pin, inversions, depth)] and the
        tree cells passed."""
        reached = []
        tree = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            bit, inversions, depth = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for instance, pin in self.loads.get(bit, []):
                if instance == "assign":
                    pending.append((pin, inversions, depth))
                elif instance == "port":
                    reached.append(("port", pin, inversions, depth))
                elif stop(instance, pin):
                    reached.append((instance, pin, inversions, depth))
                elif PASS_CELL.match(self.cell(instance)) or INVERTER.match(self.cell(instance)):
                    output = self.pin_net(instance, "Y")
                    tree.append((instance, depth + 1))
                    step = 1 if INVERTER.match(self.cell(instance)) else 0
                    if output:
                        pending.append((output, inversions + step, depth + 1))
        return reached, tree

    def backward(self, net):
        """Follows a net back through buffers and inverters to its source.
        Returns (driver, inversions)."""
        inversions = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                if net not in self.assigned_from:
                    raise ReportError(f"{self.path}: net {net} has no driver")
                net = self.assigned_from[net]
                continue
            instance, pin = driver
            if instance == "port":
                return driver, inversions
            cell = self.cell(instance)
            if PASS_CELL.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pin_net(instance, "A")
                continue
            return driver, inversions
        raise ReportError(f"{self.path}: a loop of buffers behind {net}")


# ===============================================================
# Clocks
# ===============================================================

def clock_root(netlist, net, scan_enable_sources, cache):
    """Traces a clock pin's net to a group root gate or a port. Returns
    (root, inversions). Functional clock gates on the way must open on the
    scan enable; the test clock mux passes B1 in the test modes."""
    if net in cache:
        return cache[net]
    driver = netlist.drivers.get(net)
    if driver is None:
        if net not in netlist.assigned_from:
            raise ReportError(f"clock net {net} has no driver")
        cache[net] = clock_root(netlist, netlist.assigned_from[net], scan_enable_sources, cache)
        return cache[net]
    instance, pin = driver
    if instance == "port":
        result = (f"port {pin}", 0)
    else:
        cell = netlist.cell(instance)
        if NON_SCAN.match(instance):
            match = GROUP_ROOT.match(instance)
            result = (f"g{match.group(1)}" if match else instance, 0)
        elif CLOCK_GATE.match(cell):
            source, _ = netlist.backward(netlist.pin_net(instance, "SE"))
            if source not in scan_enable_sources:
                raise ReportError(f"clock gate {instance} does not open on the scan enable")
            result = clock_root(netlist, netlist.pin_net(instance, "CLK"), scan_enable_sources, cache)
        elif PASS_CELL.match(cell):
            result = clock_root(netlist, netlist.pin_net(instance, "A"), scan_enable_sources, cache)
        elif INVERTER.match(cell):
            root, inversions = clock_root(netlist, netlist.pin_net(instance, "A"), scan_enable_sources, cache)
            result = (root, inversions + 1)
        elif CLOCK_MUX.match(cell):
            result = clock_root(netlist, netlist.pin_net(instance, "B1"), scan_enable_sources, cache)
        else:
            raise ReportError(f"{cell} {instance} on a clock path")
    cache[net] = result
    return result


# ===============================================================
# Scan enable tree
# ===============================================================

def scan_enable_tree(netlist, root_net):
    """Every scan flop and functional clock gate must take the scan enable
    with one polarity. Returns (source, figures, problems)."""
    source = netlist.backward(root_net)
    (instance, pin), _ = source
    start = pin if instance == "port" else netlist.pin_net(instance, pin)
    reached, tree = netlist.forward(start, lambda inst, pin: pin in ("SE", "scan_en"))
    problems = []
    polarity = {inversions % 2 for _, _, inversions, _ in reached}
    if len(polarity) != 1:
        problems.append("the scan enable reaches its pins with both polarities")
    enabled = {(inst, pin) for inst, pin, _, _ in reached}
    for name, (cell, _) in netlist.instances.items():
        if SCAN_FLOP.match(cell) and (name, "SE") not in enabled:
            problems.append(f"{name} takes its scan enable from elsewhere")
        if CLOCK_GATE.match(cell) and not NON_SCAN.match(name) and (name, "SE") not in enabled:
            problems.append(f"clock gate {name} takes its test enable from elsewhere")
    tree_nets = [start] + [netlist.pin_net(inst, "Y") for inst, _ in tree]
    largest = max(sum(1 for load in netlist.loads.get(net, []) if load[0] != "assign") for net in tree_nets)
    figures = {
        "pins": len(reached),
        "cells": len(tree),
        "levels": max((depth for _, _, _, depth in reached), default=0),
        "largest_fanout": largest,
    }
    return source, figures, problems


# ===============================================================
# Chains
# ===============================================================

def trace_chain(netlist, start, end_port):
    """Follows one chain from a scan input to its scan output. Returns the
    list of (flop, pin, inversions before it) and the inversions before the
    port."""
    flops = []
    net = start
    seen = set()
    while True:
        reached, _ = netlist.forward(net, lambda inst, pin: pin == "SI")
        steps = [(inst, pin, inv) for inst, pin, inv, _ in reached if inst != "port" or pin == end_port]
        ports = [(inst, pin) for inst, pin, _, _ in reached if inst == "port" and pin != end_port
                 and pin.startswith("scan_out")]
        if ports:
            raise ReportError(f"chain to {end_port} reaches {ports[0][1]}")
        if len(steps) != 1:
            where = flops[-1][0] if flops else start
            raise ReportError(f"chain to {end_port} forks or ends after {where}: {len(steps)} scan inputs reached")
        instance, pin, hop_inversions = steps[0]
        if instance == "port":
            return flops, hop_inversions
        if instance in seen:
            raise ReportError(f"chain to {end_port} loops at {instance}")
        seen.add(instance)
        flops.append((instance, pin, hop_inversions))
        net = netlist.pin_net(instance, "QN")


def group_share_table(groups):
    total = sum(groups.values())
    lines = ["Group  Flops   Share", "-----  ------  ------"]
    failures = []
    for group in range(GROUPS):
        share = 100.0 * groups[group] / total
        lines.append(f"g{group}     {groups[group]:6d}  {share:5.1f}%")
        if share > MAX_SLOT_SHARE:
            failures.append(f"group g{group} clocks {share:.1f}% of the flops, over {MAX_SLOT_SHARE:.0f}%")
    lines.append(f"all    {total:6d}  100.0%")
    return lines, failures


def chain_table(title, chains):
    """chains: [(port bit, length, polarity)]"""
    lengths = [length for _, length, _ in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 100.0
    lines = [title, "Bit  Length  Output"]
    for bit, length, polarity in chains:
        lines.append(f"{bit:3d}  {length:6d}  {'inverted' if polarity else 'true'}")
    lines.append(f"spread {spread:.2f}% (shortest {min(lengths)}, longest {max(lengths)})")
    failures = []
    if spread > MAX_CHAIN_SPREAD:
        failures.append(f"{title.lower()} chains differ by {spread:.2f}%, over {MAX_CHAIN_SPREAD:.0f}%")
    return lines, failures


# ===============================================================
# Levels
# ===============================================================

def bank_chains(bank):
    """Checks the bank's own chains. Returns (chains, flop count, lines, failures)."""
    failures = []
    lines = []
    flops = [name for name, (cell, _) in bank.instances.items() if SCAN_FLOP.match(cell)]
    plain = [name for name, (cell, _) in bank.instances.items() if PLAIN_FLOP.match(cell)]
    for name in plain:
        failures.append(f"bank flop {name} has no scan")

    source, figures, problems = scan_enable_tree(bank, "scan_en")
    failures.extend(f"bank: {problem}" for problem in problems)
    lines.append(f"Bank scan enable from {source[0][1]}: {figures['pins']} pins, {figures['cells']} buffers "
                 f"and inverters in {figures['levels']} levels, largest fanout {figures['largest_fanout']}")

    cache = {}
    roots = collections.Counter()
    for name in flops:
        root, inversions = clock_root(bank, bank.pin_net(name, "CLK"), {source[0]}, cache)
        roots[(root, inversions % 2)] += 1
    if list(roots) != [("port clk", 0)]:
        failures.append(f"bank flops clocked otherwise than on the rising edge of clk: {dict(roots)}")

    chains = []
    chained = set()
    for bit in range(CHAINS_PER_GROUP):
        chain, tail = trace_chain(bank, f"scan_in[{bit}]", f"scan_out[{bit}]")
        names = [name for name, _, _ in chain]
        failures.extend(synchronizer_failures(names))
        chained.update(names)
        inversions = len(chain) + sum(hop for _, _, hop in chain) + tail
        chains.append((bit, len(chain), inversions % 2))
    missing = sorted(set(flops) - chained)
    if missing:
        failures.append(f"{len(missing)} bank flops are in no chain, first {missing[0]}")
    lines.append(f"Bank flops: {len(flops)} scan, {len(plain)} plain, {len(missing)} outside the chains")
    return chains, len(flops) + len(plain), lines, failures


def synchronizer_failures(names):
    failures = []
    for index, name in enumerate(names):
        if FIRST_STAGE.search(name):
            partner = re.sub(r"\$.*$", "", name).replace("stage1_q", "stage2_q")
            if index == len(names) - 1:
                failures.append(f"a chain ends on the first stage {name}")
            elif re.sub(r"\$.*$", "", names[index + 1]) != partner:
                failures.append(f"first stage {name} feeds {names[index + 1]} in its chain")
    return failures


def top_chains(top, bank_length_of):
    """Checks the top's chains and the banks' chain ports. Returns (chains of
    every group, groups' flops besides the banks', lines, failures)."""
    failures = []
    lines = []
    banks = [name for name, (cell, _) in top.instances.items() if cell == "pbc_bank"]
    if len(banks) != GROUPS - 1:
        raise ReportError(f"the top holds {len(banks)} banks, not {GROUPS - 1}")

    bank_enable = top.pin_net(banks[0], "scan_en")
    source, figures, problems = scan_enable_tree(top, bank_enable)
    failures.extend(f"top: {problem}" for problem in problems)
    lines.append(f"Top group scan enable from {source[0][0]}: {figures['pins']} pins, {figures['cells']} buffers "
                 f"and inverters in {figures['levels']} levels, largest fanout {figures['largest_fanout']}")

    cache = {}
    flops = collections.defaultdict(list)
    non_scan = []
    for name, (cell, _) in top.instances.items():
        if not (SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell)):
            continue
        if NON_SCAN.match(name):
            non_scan.append(name)
            if SCAN_FLOP.match(cell):
                failures.append(f"stagger register {name} is a scan flop")
            continue
        if not SCAN_FLOP.match(cell):
            failures.append(f"top flop {name} has no scan")
        root, inversions = clock_root(top, top.pin_net(name, "CLK"), {source[0]}, cache)
        if inversions % 2:
            failures.append(f"top flop {name} takes the falling edge of {root}")
        flops[root].append(name)
    for root in flops:
        if root != f"g{TOP_GROUP}":
            failures.append(f"{len(flops[root])} top flops on {root}, outside group g{TOP_GROUP}")

    bank_group = {}
    for bank in banks:
        root, inversions = clock_root(top, top.pin_net(bank, "clk"), {source[0]}, cache)
        if not root.startswith("g") or inversions % 2:
            failures.append(f"bank {bank} is clocked by {root}")
            continue
        bank_group[bank] = int(root[1:])
    if sorted(bank_group.values()) != list(range(GROUPS - 1)):
        failures.append(f"banks and groups do not pair off: {bank_group}")

    chains = {}
    for bank, group in bank_group.items():
        group_chains = []
        for chain_bit in range(CHAINS_PER_GROUP):
            bit = CHAINS_PER_GROUP * group + chain_bit
            reached, _ = top.forward(f"scan_in[{bit}]", lambda inst, pin: inst in banks)
            targets = [(inst, pin) for inst, pin, _, _ in reached]
            if targets != [(bank, f"scan_in[{chain_bit}]")]:
                failures.append(f"scan_in[{bit}] reaches {targets}, not {bank}/scan_in[{chain_bit}]")
                continue
            entry_inversions = reached[0][2]
            reached, _ = top.forward(top.pin_net(bank, f"scan_out[{chain_bit}]"), lambda inst, pin: False)
            ports = [(pin, inv) for inst, pin, inv, _ in reached if inst == "port"]
            if [pin for pin, _ in ports] != [f"scan_out[{bit}]"]:
                failures.append(f"{bank}/scan_out[{chain_bit}] reaches {ports}, not scan_out[{bit}]")
                continue
            length, polarity = bank_length_of[chain_bit]
            group_chains.append((bit, length, (polarity + entry_inversions + ports[0][1]) % 2))
        chains[group] = group_chains

    top_names = set(flops.get(f"g{TOP_GROUP}", []))
    chained = set()
    group_chains = []
    for chain_bit in range(CHAINS_PER_GROUP):
        bit = CHAINS_PER_GROUP * TOP_GROUP + chain_bit
        chain, tail = trace_chain(top, f"scan_in[{bit}]", f"scan_out[{bit}]")
        names = [name for name, _, _ in chain]
        for name, pin, _ in chain:
            if name not in top_names:
                failures.append(f"chain to scan_out[{bit}] enters {name}/{pin}, outside group g{TOP_GROUP}")
        failures.extend(synchronizer_failures(names))
        chained.update(names)
        inversions = len(chain) + sum(hop for _, _, hop in chain) + tail
        group_chains.append((bit, len(chain), inversions % 2))
    chains[TOP_GROUP] = group_chains
    missing = sorted(top_names - chained)
    if missing:
        failures.append(f"{len(missing)} top flops are in no chain, first {missing[0]}")
    lines.append(f"Top flops: {len(top_names)} in g{TOP_GROUP}, {len(non_scan)} stagger registers outside "
                 f"every group, {len(missing)} outside the chains")
    return chains, len(top_names), lines, failures


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description="Stagger slot shares and scan chain lengths")
    parser.add_argument("--bank", required=True, help="bank netlist")
    parser.add_argument("--top", help="top netlist, with the bank as a cell")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (repeat)")
    parser.add_argument("--chains-out", help="file of chain lengths for the shift simulation")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        directions = read_directions(args.lib)
        bank = Netlist(args.bank, directions)
        for name, kind in bank.ports.items():
            directions["pbc_bank"][name] = kind
        bank_list, bank_flops, bank_lines, bank_failures = bank_chains(bank)
        lines += bank_lines
        failures.extend(bank_failures)
        bank_length_of = {bit: (length, polarity) for bit, length, polarity in bank_list}
        chains = {0: bank_list}
        if not args.top:
            table, chain_failures = chain_table("Bank", bank_list)
            lines += [""] + table
            failures.extend(chain_failures)
        else:
            top = Netlist(args.top, directions)
            chains, top_flops, top_lines, top_failures = top_chains(top, bank_length_of)
            failures.extend(top_failures)
            lines += [""] + top_lines
            groups = {group: bank_flops for group in range(GROUPS - 1)}
            groups[TOP_GROUP] = top_flops
            table, share_failures = group_share_table(groups)
            lines += ["", "Flops of each stagger slot, the stagger registers left out:"] + table
            failures.extend(share_failures)
            for group in range(GROUPS):
                table, chain_failures = chain_table(f"Group g{group}", chains.get(group) or [(0, 0, 0)])
                lines += [""] + table
                failures.extend(chain_failures)
    except ReportError as error:
        print("\n".join(lines))
        print(f"FAIL: {error}")
        return 1

    print("\n".join(lines))
    if args.chains_out:
        with open(args.chains_out, "w") as stream:
            for group in sorted(chains):
                for bit, length, polarity in chains[group]:
                    stream.write(f"{bit} {length} {polarity}\n")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"scan_report: {'FAIL' if failures else 'PASS'}, {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

# No byte-code cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_models as models  # noqa: E402

# Cell kinds that a chain, its clock or its scan enable may pass. Everything else is a
# black box in the simulation, so a path through it shows as unknown there as well.
MODELED = ["SDF*", "DFF*", "DLL*", "DHL*", "ICG*", "BUF*", "HB*", "INV*", "CKINV*"]
PATTERN_EXTRA = 256                     # cycles shifted beyond the longest chain


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                 # name: (direction, msb, lsb)
        self.ranges = {}                # every bus: (msb, lsb)
        self.instances = []             # Instance
        self.assigns = []               # (bit, bit)
        self.alias = {}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}                  # pin: net bits as connected
        self.bits = {}                  # pin bit: resolved net


def bits_of(range_pair, name):
    msb, lsb = range_pair
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"{path}: expected {value} near {' '.join(tokens[position:position + 8])}")
        position += 1

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def expression(module, items):
        """Net bits of a connection, most significant first."""
        bits = []
        index = 0
        while index < len(items):
            item = items[index]
            if item in "{},":
                index += 1
                continue
            if re.match(r"\d+'", item):
                value = item.split("'")[1]
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                width = int(item.split("'")[0])
                if base == "b":
                    binary = digits
                elif base == "h":
                    binary = "".join(format(int(digit, 16), "04b") for digit in digits)
                else:
                    binary = format(int(digits), "b")
                binary = binary.rjust(width, "0")[-width:]
                bits.extend(f"1'b{bit}" for bit in binary)
                index += 1
                continue
            name = item
            if index + 1 < len(items) and items[index + 1] == "[":
                if items[index + 3] == ":":
                    bits.extend(bits_of((int(items[index + 2]), int(items[index + 4])), name))
                    index += 6
                else:
                    bits.append(f"{name}[{items[index + 2]}]")
                    index += 4
                continue
            if name in module.ranges:
                bits.extend(bits_of(module.ranges[name], name))
            else:
                bits.append(name)
            index += 1
        return bits

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(tokens[position])
        modules[module.name] = module
        statement()
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                items = statement()[1:]
                range_pair = None
                if items and items[0] == "[":
                    range_pair = (int(items[1]), int(items[3]))
                    items = items[5:]
                for name in items:
                    if name == ",":
                        continue
                    if range_pair:
                        module.ranges[name] = range_pair
                    if keyword != "wire":
                        module.ports[name] = (keyword, *(range_pair or (None, None)))
            elif keyword == "assign":
                items = statement()[1:]
                split = items.index("=")
                left = expression(module, items[:split])
                right = expression(module, items[split + 1:])
                module.assigns.extend(zip(left, right))
            else:
                master = keyword
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                instance = Instance(master, tokens[position])
                position += 1
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    depth = 1
                    start = position
                    while depth:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                        position += 1
                    instance.pins[pin] = expression(module, tokens[start:position - 1])
                position += 1
                expect(";")
                module.instances.append(instance)
        position += 1
    return modules


# CONNECTIVITY

def base_master(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", name)


class Design:
    """One module with its nets resolved through assigns, pins split into bits."""

    def __init__(self, module, library, blocks):
        self.module = module
        self.blocks = blocks
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        ports = self.port_bits()
        for left, right in module.assigns:
            first, second = find(left), find(right)
            if first != second:
                # Port bits stay the representative, so a port is found by its own name
                if first in ports:
                    parent[second] = first
                else:
                    parent[first] = second
        self.find = find

        self.loads = {}                 # net: [(instance, pin)]
        self.driver = {}                # net: (instance, pin)
        self.instances = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            directions = self.pin_directions(instance.master, library)
            for pin, nets in instance.pins.items():
                names = self.pin_bits(instance.master, pin, len(nets))
                for name, net in zip(names, nets):
                    net = find(net)
                    instance.bits[name] = net
                    direction = directions.get(name.split("[")[0], "input")
                    if direction == "output":
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        for name, (direction, msb, lsb) in module.ports.items():
            for bit in ([name] if msb is None else bits_of((msb, lsb), name)):
                if direction == "input":
                    self.driver[find(bit)] = (None, bit)

    def port_bits(self):
        bits = set()
        for name, (_, msb, lsb) in self.module.ports.items():
            bits.update([name] if msb is None else bits_of((msb, lsb), name))
        return bits

    def pin_bits(self, master, pin, count):
        if master in self.blocks:
            _, msb, lsb = self.blocks[master].module.ports[pin]
            return [pin] if msb is None else bits_of((msb, lsb), pin)
        if count == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def pin_directions(self, master, library):
        if master in self.blocks:
            return {name: port[0] for name, port in self.blocks[master].module.ports.items()}
        cell = library.get(base_master(master))
        if cell is None:
            return {}
        return {name: direction for direction, _, name in cell.ports}

    def net(self, instance, pin):
        return instance.bits.get(pin)


# CHAINS

class Chain:
    def __init__(self, index):
        self.index = index
        self.stages = []                # (kind, path): flop, latch, buffer, inverter, block
        self.flops = 0                  # every flop, blocks included
        self.own_flops = 0              # flops of this level
        self.inversions = 0
        self.blocks = []                # (instance, chain) in order
        self.error = None
        self.flop_names = []            # this level's flops and latches, for the clock check


def scan_step(design, instance, pin):
    """(output pin, kind, inverting) for a chain entering this instance at pin, else None."""
    master = instance.master
    if master in design.blocks:
        found = re.match(r"scan_in\[(\d+)\]$", pin)
        if found:
            return f"scan_out[{found.group(1)}]", "block", None
        return None
    if pin == "SI" and master.startswith("SDFH"):
        return "QN", "flop", True
    if pin == "A" and (master.startswith("BUF") or master.startswith("HB")):
        return "Y", "buffer", False
    if pin == "A" and (master.startswith("INV") or master.startswith("CKINV")):
        return "Y", "inverter", True
    if pin == "D" and (master.startswith("DLL") or master.startswith("DHL")):
        return "Q", "latch", False
    return None


def leads_to_stage(design, net, depth=20):
    """True when a flop, latch or block input is reached through buffers and inverters alone."""
    for _ in range(depth):
        steps = [scan_step(design, instance, pin) + (instance,) for instance, pin in design.loads.get(net, [])
                 if scan_step(design, instance, pin)]
        if any(kind in ("flop", "latch", "block") for _, kind, _, _ in steps):
            return True
        if len(steps) != 1:
            return False
        net = design.net(steps[0][3], steps[0][0])
    return False


def dead_end(design, net, block_chains):
    """Where a chain that cannot reach its end stops, following single scan loads forward."""
    flops = 0
    last = None
    seen = set()
    while net not in seen:
        seen.add(net)
        steps = [(instance, pin, scan_step(design, instance, pin)) for instance, pin in design.loads.get(net, [])]
        steps = [step for step in steps if step[2]]
        # Buffers and inverters also drive functional logic, so a flop or block input is taken
        # first, then a buffer or inverter that leads to one
        direct = [step for step in steps if step[2][1] in ("flop", "latch", "block")]
        steps = direct or [step for step in steps if leads_to_stage(design, design.net(step[0], step[2][0]))]
        if len(steps) != 1:
            break
        instance, pin, (output_pin, kind, _) = steps[0]
        if kind == "flop":
            flops += 1
        elif kind == "block":
            flops += block_chains[instance.master][int(re.search(r"\d+", pin).group())].flops
        last = instance.name
        net = design.net(instance, output_pin)
    if last is None:
        return ""
    return f", and the chain runs on through {flops} flops to {last}, whose output {net} has {len(steps)} scan loads"


def trace_chains(design, block_chains):
    """Every chain from scan_in[k] to scan_out[k], through the only branch that reaches the end."""
    module = design.module
    count = module.ports["scan_in"][1] + 1
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        end = design.find(f"scan_out[{index}]")

        # Nets from which the end can be reached, walking back through chain elements
        reach = {end}
        pending = [end]
        while pending:
            net = pending.pop()
            driver = design.driver.get(net)
            if not driver or driver[0] is None:
                continue
            instance, pin = driver
            inputs = []
            if instance.master in design.blocks:
                found = re.match(r"scan_out\[(\d+)\]$", pin)
                if found:
                    inputs = [f"scan_in[{found.group(1)}]"]
            else:
                for candidate in ("SI", "A", "D"):
                    step = scan_step(design, instance, candidate)
                    if step and step[0] == pin:
                        inputs = [candidate]
            for candidate in inputs:
                source = design.net(instance, candidate)
                if source is not None and source not in reach:
                    reach.add(source)
                    pending.append(source)

        net = design.find(f"scan_in[{index}]")
        seen = set()
        while net != end:
            if net in seen:
                chain.error = f"loop at net {net}"
                break
            seen.add(net)
            steps = []
            for instance, pin in design.loads.get(net, []):
                step = scan_step(design, instance, pin)
                if step:
                    output = design.net(instance, step[0])
                    if output in reach:
                        steps.append((instance, pin, step, output))
            if len(steps) != 1:
                loads = [f"{instance.name}.{pin}" for instance, pin in design.loads.get(net, [])
                         if scan_step(design, instance, pin)]
                if not steps:
                    chain.error = (f"broken, scan_out[{index}] cannot be reached from net {net} after "
                                   f"{chain.flops} flops" + dead_end(design, net, block_chains))
                else:
                    chain.error = f"branches at net {net} after {chain.flops} flops: {', '.join(loads)}"
                break
            instance, pin, (output_pin, kind, inverting), output = steps[0]
            if kind == "block":
                inner = block_chains[instance.master][int(re.search(r"\d+", pin).group())]
                if inner.error:
                    chain.error = f"{instance.name} chain {inner.index}: {inner.error}"
                    break
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                chain.blocks.append((instance.name, inner.index))
            else:
                if kind == "flop":
                    chain.flops += 1
                    chain.own_flops += 1
                if kind in ("flop", "latch"):
                    chain.flop_names.append(instance.name)
                if inverting:
                    chain.inversions += 1
            chain.stages.append((kind, instance.name, instance.master))
            net = output
    return chains


# CLOCK AND SCAN ENABLE

def trace_back(design, net, port, memo):
    """Walks from a net back to a port through buffers, inverters and clock gates.

    Returns (inversions, passed cell kinds) or raises with the cell that stops it."""
    key = (net, port)
    if key in memo:
        return memo[key]
    inversions = 0
    kinds = set()
    start = net
    for _ in range(10000):
        driver = design.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        instance, pin = driver
        if instance is None:
            if pin != port:
                raise ValueError(f"net {start} comes from port {pin}, not {port}")
            break
        master = instance.master
        kind = re.match(r"[A-Z]+", master).group()
        kinds.add(kind)
        if (master.startswith("BUF") or master.startswith("HB")) and pin == "Y":
            net = design.net(instance, "A")
        elif (master.startswith("INV") or master.startswith("CKINV")) and pin == "Y":
            net = design.net(instance, "A")
            inversions += 1
        elif master.startswith("ICG") and pin == "GCLK":
            enable = trace_back(design, design.net(instance, "SE"), "scan_en", memo)
            if enable[0] % 2:
                raise ValueError(f"clock gate {instance.name} has an inverted scan enable")
            net = design.net(instance, "CLK")
        else:
            raise ValueError(f"net {start} is driven through {instance.name} ({master}), which is not modeled")
    else:
        raise ValueError(f"net {start} reaches no port within 10000 cells")
    memo[key] = (inversions, kinds)
    return memo[key]


def check_paths(design, chains):
    """Clock and scan enable of every flop, latch and block on the chains."""
    problems = []
    kinds = set()
    memo = {}
    for chain in chains:
        names = list(chain.flop_names) + sorted({name for name, _ in chain.blocks})
        for name in names:
            instance = design.instances[name]
            checks = [("clk" if instance.master in design.blocks else "CLK", "clk", 0)]
            if instance.master.startswith("SDF"):
                checks.append(("SE", "scan_en", 0))
            elif instance.master in design.blocks:
                checks.append(("scan_en", "scan_en", 0))
            for pin, port, parity in checks:
                net = design.net(instance, pin)
                try:
                    inversions, passed = trace_back(design, net, port, memo)
                    kinds.update(passed)
                    if inversions % 2 != parity:
                        problems.append(f"{name}.{pin} is an inverted {port}")
                except ValueError as error:
                    problems.append(f"{name}.{pin}: {error}")
    return problems, kinds


def all_flops(design):
    """Flip-flops of this level, scan or not."""
    names = []
    for instance in design.module.instances:
        if instance.master.startswith("SDF") or instance.master.startswith("DFF"):
            names.append(instance.name)
    return names


# REPORTS

def read_report(path):
    """Chain lengths from the flow's scan report: {chain: (own flops, block or None)}. A chain
    can take own flops before its block ("1 flop, then u_beam0, then 863 flops")."""
    result = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"scan_in\[(\d+)\] to scan_out\[\d+\]: (?:(\d+) flops?, then )?"
                             r"(?:([A-Za-z_]\w*), then )?(\d+) flops", line)
            if found:
                before = int(found.group(2)) if found.group(2) else 0
                result[int(found.group(1))] = (before + int(found.group(4)), found.group(3))
    if not result:
        raise SystemExit(f"{path}: no chain lengths found")
    return result


# RUN

def analyse(netlist, top, blocks, library, report, block_reports):
    block_designs = {}
    block_chains = {}
    lines = []
    failures = []
    for name, path in blocks.items():
        modules = parse_netlist(path)
        if name not in modules:
            raise SystemExit(f"{path} has no module {name}")
        block_designs[name] = Design(modules[name], library, {})
        block_chains[name] = trace_chains(block_designs[name], {})
        for chain in block_chains[name]:
            if chain.error:
                failures.append(f"{name} chain {chain.index}: {chain.error}")
        if name in block_reports:
            expected = read_report(block_reports[name])
            for chain in block_chains[name]:
                if chain.index in expected and not chain.error and expected[chain.index][0] != chain.flops:
                    failures.append(f"{name} chain {chain.index}: traced {chain.flops} flops, "
                                    f"the scan report says {expected[chain.index][0]}")
        problems, _ = check_paths(block_designs[name], block_chains[name])
        failures.extend(f"{name}: {problem}" for problem in problems[:20])
        lengths = ", ".join(str(chain.flops) if not chain.error else "broken" for chain in block_chains[name])
        lines.append(f"block {name}: chains of {lengths} flops")

    modules = parse_netlist(netlist)
    if top not in modules:
        raise SystemExit(f"{netlist} has no module {top}")
    design = Design(modules[top], library, block_designs)
    chains = trace_chains(design, block_chains)

    reported = read_report(report) if report else {}
    expected = {}
    for index, (own, block) in reported.items():
        inner = []
        if block in design.instances:
            inner = block_chains.get(design.instances[block].master, [])
        expected[index] = own + sum(chain.flops for chain in inner)
    for chain in chains:
        if chain.error:
            failures.append(f"chain {chain.index}: {chain.error}")
            continue
        if chain.index in reported:
            own, block = reported[chain.index]
            if own != chain.own_flops:
                failures.append(f"chain {chain.index}: traced {chain.own_flops} flops of {top}, "
                                f"the scan report says {own}")
            if block:
                inner = block_chains.get(design.instances[block].master, []) if block in design.instances else []
                order = [(block, index) for index in range(len(inner))]
                if chain.blocks != order:
                    failures.append(f"chain {chain.index}: passes {chain.blocks}, the scan report says {block}")

    problems, kinds = check_paths(design, chains)
    failures.extend(problems[:20])
    if len(problems) > 20:
        failures.append(f"{len(problems) - 20} more clock or scan enable problems")

    # Every flop of both levels lies on one of the top's chains
    on_chain = set()
    total = len(all_flops(design))
    block_total = 0
    for instance in design.module.instances:
        if instance.master in block_designs:
            block_total += len(all_flops(block_designs[instance.master]))
    chained = 0
    for chain in chains:
        if not chain.error:
            on_chain.update(name for kind, name, _ in chain.stages if kind == "flop")
            chained += chain.flops
    missing = [name for name in all_flops(design) if name not in on_chain]
    if missing or chained != total + block_total:
        failures.append(f"{total + block_total - chained} of {total + block_total} flops are on no chain "
                        f"from scan_in to scan_out (for example {', '.join(missing[:3]) or 'in the blocks'})")

    for chain in chains:
        text = "broken" if chain.error else (
            f"{chain.flops} flops ({chain.own_flops} of {top}"
            + (f", {len(chain.blocks)} block chains" if chain.blocks else "")
            + f"), {'inverting' if chain.inversions % 2 else 'not inverting'}, "
            + f"{sum(1 for kind, _, _ in chain.stages if kind == 'latch')} latches, "
            + f"{sum(1 for kind, _, _ in chain.stages if kind == 'buffer')} buffers")
        lines.append(f"chain {chain.index}: {text}")
    lines.append(f"clock and scan enable paths pass {', '.join(sorted(kinds)) or 'no cells'}")
    return chains, expected, lines, failures


def simulate(arguments, chains, expected, blocks, work):
    """Shifts through every chain: expected holds the flow's lengths for chains that the trace lost."""
    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.v")
    modeled = ["*"] if arguments.full else MODELED
    models.write_models(cells, modeled, ["*"], "black_box", arguments.clock_to_output)

    plusargs = [f"+seed={arguments.seed}"]
    for chain in chains:
        if not chain.error:
            length, inverting = chain.flops, chain.inversions % 2
        else:
            # The flow's count stands in for a broken chain, so that the shift shows the break
            length = expected.get(chain.index, 0)
            inverting = length % 2
        plusargs += [f"+length{chain.index}={length}", f"+invert{chain.index}={inverting}"]

    bench_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan_shift")
    bench = os.path.join(bench_dir, f"{arguments.top}_scan_tb.sv")
    image = os.path.join(work, "scan_shift.vvp")
    command = (["iverilog", "-g2012", "-o", image, "-s", f"{arguments.top}_scan_tb", cells]
               + list(blocks.values()) + [arguments.netlist,
               os.path.join(bench_dir, "scan_shift_checker.sv"), bench])
    started = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr[-3000:])
        stop(f"Icarus could not compile the netlist (see {work}/compile.log)")
    compile_seconds = time.time() - started

    started = time.time()
    run = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True)
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(" ".join(plusargs) + "\n" + run.stdout + run.stderr)
    print(run.stdout.rstrip())
    passed = run.returncode == 0 and "SHIFT PASS" in run.stdout
    return passed, f"Icarus compile {compile_seconds:.0f} s, simulation {time.time() - started:.0f} s"


def command_run(arguments):
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    if "version 13" not in version.splitlines()[0]:
        stop(f"iverilog on PATH is not Icarus 13: {version.splitlines()[0]}")
    library, _, _, _ = models.library()
    blocks = dict(item.split("=", 1) for item in arguments.block)
    block_reports = dict(item.split("=", 1) for item in arguments.block_report)

    started = time.time()
    chains, expected, lines, failures = analyse(arguments.netlist, arguments.top, blocks, library,
                                                        arguments.report, block_reports)
    print(f"netlist {arguments.netlist}, traced in {time.time() - started:.0f} s")
    for line in lines:
        print("  " + line)
    for failure in failures:
        print("FAIL " + failure)

    passed, note = simulate(arguments, chains, expected, blocks, arguments.work)
    print(note)
    if passed and not failures:
        print(f"SCAN SHIFT PASS: {arguments.top}, {len(chains)} chains, "
              f"{sum(chain.flops for chain in chains)} flops")
        return 0
    print(f"SCAN SHIFT FAIL: {arguments.top}, {len(failures)} trace failures, "
          f"simulation {'passed' if passed else 'failed'}")
    return 1


def command_break(arguments):
    """Moves the SI pin of the middle flop of one chain onto a net of the next chain."""
    library, _, _, _ = models.library()
    modules = parse_netlist(arguments.netlist)
    design = Design(modules[arguments.top], library, {})
    chains = trace_chains(design, {})
    chain = chains[arguments.chain]
    other = chains[(arguments.chain + 1) % len(chains)]
    if chain.error or other.error:
        raise SystemExit("the chains must be whole before one is broken")
    flops = [name for kind, name, _ in chain.stages if kind == "flop"]
    victim = design.instances[flops[len(flops) // 2]]
    donors = [name for kind, name, _ in other.stages if kind == "flop"]
    donor = design.instances[donors[len(donors) // 2]]

    with open(arguments.netlist) as handle:
        text = handle.read()
    old = [net for pin, nets in victim.pins.items() if pin == "SI" for net in nets][0]
    new = [net for pin, nets in donor.pins.items() if pin == "QN" for net in nets][0]

    def name_pattern(name):
        return re.escape(name) + (r"\s" if name.startswith("\\") else r"(?![\w$\[])")

    found = re.search(r"\b" + re.escape(victim.master) + r"\s+" + name_pattern(victim.name) + r"\s*\((.*?)\);",
                      text, re.S)
    if not found:
        raise SystemExit(f"instance {victim.name} not found in the text")
    pins = found.group(1)
    moved = re.sub(r"\.SI\(\s*" + name_pattern(old) + r"\s*\)", lambda _: f".SI({new} )", pins, count=1)
    if moved == pins:
        raise SystemExit(f"SI of {victim.name} not found in the text")
    text = text[:found.start(1)] + moved + text[found.end(1):]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.out}: chain {arguments.chain} broken at flop {len(flops) // 2} of {len(flops)}: "
          f"SI of {victim.name} moved from {old} to {new}, the output of {donor.name} on chain {other.index}")
    return 0


def stop(message):
    """A check that cannot run fails, with its own exit status."""
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a final netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run")
    run.add_argument("--netlist", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    run.add_argument("--report", help="the flow's scan_chains.txt of this level")
    run.add_argument("--block-report", action="append", default=[], help="MODULE=scan_chains.txt")
    run.add_argument("--work", required=True)
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--clock-to-output", type=float, default=0.02, help="ns")
    run.add_argument("--full", action="store_true", help="model every cell, not only those of the paths")

    broken = commands.add_parser("break")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--top", required=True)
    broken.add_argument("--chain", type=int, default=2)
    broken.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            return command_run(arguments)
        return command_break(arguments)
    except SystemExit as error:
        if error.code in (0, 1, 2, None):
            raise
        stop(str(error.code))
    except Exception as error:
        stop(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main())

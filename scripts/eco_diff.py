#!/usr/bin/env python3
# Functional ECO netlist difference

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
CONSTANT = re.compile(r"^1'b([01])$")
CLOCK_PINS = {"CLK"}
INVERTER = "INVx1_ASAP7_75t_R"
SCAN_PINS = {"SE", "SI"}
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco diff: FAIL: {message}")
    sys.exit(1)


def base_pin(pin):
    return pin.split("[")[0]


def read_lef_pins(paths):
    # Output pins of every cell, and which cells are macros
    outputs = defaultdict(set)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
                outputs[macro].add(base_pin(pin))
    return outputs, blocks


def read_functions(paths):
    # Boolean function of each output pin, as Liberty gives it
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = parse_function(match.group(1))
    return functions


def parse_function(text):
    # Parse !, *, + and parentheses into a tree of ("not", x), ("and", x, y), ("or", x, y) and names
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()01]", text)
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
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def term():
        node = primary()
        while peek() == "*":
            take()
            node = ("and", node, primary())
        return node

    def expression():
        node = term()
        while peek() == "+":
            take()
            node = ("or", node, term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    if kind == "and":
        return evaluate(tree[1], values) & evaluate(tree[2], values)
    return evaluate(tree[1], values) | evaluate(tree[2], values)


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


class Netlist:
    def __init__(self, path, top, outputs, blocks, functions, tag):
        modules = read_netlist(path)
        if top not in modules:
            fail(f"{path} has no module {top}")
        module = modules[top]
        self.path = path
        self.tag = tag
        self.ports = module.ports
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.blocks = blocks
        self.outputs = outputs
        self.functions = functions
        for inst, (master, pins) in module.cells.items():
            if master == "assign":
                fail(f"{path}: assign statements are not handled ({inst})")
            if master not in outputs and master not in blocks:
                fail(f"{path}: cell {master} of {inst} is in no LEF")
            self.cells[inst] = (master, pins)
            for pin, net in pins.items():
                if base_pin(pin) in outputs[master] or pin in outputs[master]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.values = {}
        self.hashes = {}

    def is_output(self, inst, pin):
        master = self.cells[inst][0]
        return pin in self.outputs[master] or base_pin(pin) in self.outputs[master]

    def kind(self, inst):
        master = self.cells[inst][0]
        if master in self.blocks:
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "gate"

    def leaf(self, net):
        # What a cone stops at, or None behind a gate
        match = CONSTANT.match(net)
        if match:
            return f"const:{match.group(1)}"
        if net in self.driver:
            inst, pin = self.driver[net]
            kind = self.kind(inst)
            if kind == "register":
                return f"reg:{inst}:{pin}"
            if kind == "macro":
                return f"macro:{inst}:{pin}"
            if (self.cells[inst][0], pin) not in self.functions:
                fail(f"{self.path}: no function for {self.cells[inst][0]}/{pin}")
            tree = self.functions[(self.cells[inst][0], pin)]
            if tree[0] == "const":
                return f"const:{tree[1]}"
            return None
        if self.ports.get(net) == "input":
            return f"port:{net}"
        return f"undriven:{net}"

    def inputs(self, inst):
        return [(pin, net) for pin, net in self.cells[inst][1].items() if not self.is_output(inst, pin)]

    def value(self, net, leaf_value):
        # Simulate the cone of a net on the shared random leaf values
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.values[top] = leaf_value(leaf)
                stack.pop()
                continue
            inst, pin = self.driver[top]
            missing = [pin_net for _, pin_net in self.inputs(inst) if pin_net not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 4 * len(self.driver) + 10:
                    fail(f"{self.path}: combinational loop near {top}")
                continue
            values = {input_pin: self.values[pin_net] for input_pin, pin_net in self.inputs(inst)}
            self.values[top] = evaluate(self.functions[(self.cells[inst][0], pin)], values)
            stack.pop()
        return self.values[net]

    def structure(self, net):
        # Hash of a cone's gates by function, leaves by name: equal hashes need no proof
        if net in self.hashes:
            return self.hashes[net]
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in self.hashes:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.hashes[current] = leaf
                continue
            inst, pin = self.driver[current]
            if not ready:
                stack.append((current, True))
                stack.extend((pin_net, False) for _, pin_net in self.inputs(inst) if pin_net not in self.hashes)
                continue
            tree = self.functions[(self.cells[inst][0], pin)]
            if tree[0] == "pin":
                self.hashes[current] = self.hashes[self.cells[inst][1][tree[1]]]
                continue
            text = f"{function_name(self.cells[inst][0])}/{pin}(" + ",".join(
                f"{input_pin}={self.hashes[pin_net]}" for input_pin, pin_net in sorted(self.inputs(inst))) + ")"
            self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
        return self.hashes[net]

    def cone(self, nets, stop):
        # Gates behind the nets, up to leaves and nets for which stop() holds
        seen = set()
        order = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None or stop(net):
                continue
            order.append(net)
            inst, _ = self.driver[net]
            for _, pin_net in self.inputs(inst):
                stack.append(pin_net)
        return order


class Prover:
    # Equivalence of net pairs by one z3 session over both netlists, leaves shared by name
    def __init__(self, netlists, timeout_ms):
        self.netlists = netlists
        self.timeout_ms = timeout_ms
        self.lines = []
        self.defined = set()
        self.leaves = {}
        self.queries = []

    def leaf_symbol(self, leaf):
        if leaf.startswith("const:"):
            return "true" if leaf.endswith("1") else "false"
        if leaf not in self.leaves:
            symbol = f"l{len(self.leaves)}"
            self.leaves[leaf] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return self.leaves[leaf]

    def symbol(self, netlist, net):
        leaf = netlist.leaf(net)
        if leaf is not None:
            return self.leaf_symbol(leaf)
        return f"{netlist.tag}{netlist.ids[net]}"

    def define(self, netlist, net):
        # Define the cone bottom-up
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if (netlist.tag, current) in self.defined or netlist.leaf(current) is not None:
                continue
            inst, pin = netlist.driver[current]
            if not ready:
                stack.append((current, True))
                for _, pin_net in netlist.inputs(inst):
                    if (netlist.tag, pin_net) not in self.defined:
                        stack.append((pin_net, False))
                continue
            self.defined.add((netlist.tag, current))
            inst, pin = netlist.driver[current]
            names = {input_pin: self.symbol(netlist, pin_net) for input_pin, pin_net in netlist.inputs(inst)}
            tree = netlist.functions[(netlist.cells[inst][0], pin)]
            self.lines.append(f"(define-fun {self.symbol(netlist, current)} () Bool {smt(tree, names)})")

    def ask(self, first, first_net, second, second_net, inverted=False):
        # Equal, or each the other's complement
        self.define(first, first_net)
        self.define(second, second_net)
        left = self.symbol(first, first_net)
        right = self.symbol(second, second_net)
        if inverted:
            right = f"(not {right})"
        self.lines.append(f"(push 1)(assert (xor {left} {right}))(check-sat)(pop 1)")
        self.queries.append((first.tag, first_net, second.tag, second_net, inverted))

    def run(self, path, processes):
        # Each answer 'unsat' proves a pair equal; sat, unknown and time-outs count as different
        if not self.queries:
            return set()
        definitions = [line for line in self.lines if not line.startswith("(push")]
        asks = [line for line in self.lines if line.startswith("(push")]
        chunks = [(asks[index::processes], self.queries[index::processes]) for index in range(processes)]
        running = []
        for index, (chunk, _) in enumerate(chunks):
            chunk_path = f"{path}.{index}"
            with open(chunk_path, "w") as out:
                out.write(f"(set-option :timeout {self.timeout_ms})\n")
                out.write("\n".join(definitions + chunk) + "\n")
            running.append(subprocess.Popen(["z3", "-smt2", chunk_path], stdout=subprocess.PIPE,
                                            stderr=subprocess.PIPE, text=True))
        proved = set()
        for process, (chunk, queries) in zip(running, chunks):
            stdout, stderr = process.communicate()
            answers = stdout.split()
            if len(answers) != len(queries):
                fail(f"z3 gave {len(answers)} answers for {len(queries)} queries: {stderr[-400:]}{stdout[:400]}")
            proved |= {query for query, answer in zip(queries, answers) if answer == "unsat"}
        self.queries = []
        self.lines = definitions
        return proved


def clock_source(netlist, net):
    # Follow buffers back from a clock pin to the port or clock gate that drives it
    seen = set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        inst, pin = netlist.driver[net]
        master, pins = netlist.cells[inst]
        if BUFFER.match(master):
            net = pins.get("A")
            continue
        return f"gate:{inst}"
    if netlist.ports.get(net) == "input":
        return f"port:{net}"
    return f"net:{net}"


def port_inner_net(routed, port):
    # The flow buffers every input port: new loads go behind that buffer
    loads = routed.loads.get(port, [])
    if len(loads) == 1 and BUFFER.match(routed.cells[loads[0][0]][0]):
        out = routed.cells[loads[0][0]][1].get("Y")
        if out:
            return out
    return port


def port_sink(routed, port):
    # The output buffer's input stands for an output port
    if port in routed.driver:
        inst, pin = routed.driver[port]
        master, pins = routed.cells[inst]
        if BUFFER.match(master):
            return inst, "A", pins.get("A")
    fail(f"output port {port} has no output buffer in the routed netlist")


def tcl(value):
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        fail(f"name {text} cannot be quoted for Tcl")
    return "{" + text + "}"


def function_name(master):
    # Size and threshold flavour leave a cell's function alone
    return re.sub(r"x(p\d+|\d+(p\d+)?f?)_ASAP7_75t_\w+$", "", master)


def is_clock_gate(master):
    return master.startswith("ICG")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--scan-out", default="scan_out", help="output ports that the scan chains drive")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--tcl", required=True, help="edit list for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the prover's input")
    parser.add_argument("--timeout", type=int, default=20000, help="prover time-out per pair, ms")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=4, help="prover processes side by side")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    outputs, blocks = read_lef_pins(args.lef)
    functions = read_functions(args.lib)
    print(f"eco diff: {len(functions)} cell functions, reading the netlists")
    # The routed netlist stands for the release: its repairs rebuilt some synthesized logic, so a
    # synthesized net may not hold the same function under the same name in the layout
    routed = Netlist(args.routed, args.top, outputs, blocks, functions, "o")
    new = Netlist(args.new, args.top, outputs, blocks, functions, "n")
    old = routed
    for netlist in (old, new):
        netlist.ids = {net: index for index, net in enumerate(sorted(set(netlist.driver) | set(netlist.loads)))}
    if old.ports != new.ports:
        fail("the ports differ between the routed and the new netlist")

    # Registers, clock gates and macros present on one side only
    def registers(netlist):
        return {inst for inst in netlist.cells if netlist.kind(inst) in ("register", "macro")}

    old_registers = registers(old)
    new_registers = registers(new)
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    for inst in removed + added:
        if (old if inst in old.cells else new).kind(inst) == "macro":
            fail(f"macro {inst} is added or removed")
    for inst in sorted(new_registers & old_registers):
        if is_clock_gate(old.cells[inst][0]) != is_clock_gate(new.cells[inst][0]):
            fail(f"register {inst} changes cell from {old.cells[inst][0]} to {new.cells[inst][0]}")
    print(f"eco diff: {len(added)} registers added, {len(removed)} removed")

    # Random values for every leaf, the same on both sides
    generator = random.Random(args.seed)
    leaf_values = {}

    def leaf_value(leaf):
        if leaf.startswith("const:"):
            return MASK if leaf.endswith("1") else 0
        if leaf not in leaf_values:
            leaf_values[leaf] = generator.getrandbits(WIDTH)
        return leaf_values[leaf]

    # Sinks: register, clock gate and macro inputs, and output ports
    def sinks(netlist):
        found = {}
        for inst, (master, pins) in netlist.cells.items():
            if netlist.kind(inst) in ("register", "macro"):
                for pin, net in pins.items():
                    if not netlist.is_output(inst, pin) and pin not in SCAN_PINS:
                        found[f"{inst}/{pin}"] = (inst, pin, net)
        for port, direction in netlist.ports.items():
            if direction == "output" and base_pin(port) != args.scan_out:
                found[f"port:{port}"] = (None, port, port)
        return found

    old_sinks = sinks(old)
    new_sinks = sinks(new)

    # Compare every sink by simulation, then prove the ones that agree
    prover = Prover([old, new], args.timeout)
    changed = []
    clocks = []
    candidates = []
    for key, (inst, pin, net) in sorted(new_sinks.items()):
        if pin in CLOCK_PINS and inst is not None:
            source = clock_source(new, net)
            if key not in old_sinks or clock_source(old, old_sinks[key][2]) != source:
                clocks.append((inst, pin, source, net))
            continue
        if key not in old_sinks or inst in added:
            changed.append(key)
            continue
        old_net = old_sinks[key][2]
        if old.value(old_net, leaf_value) != new.value(net, leaf_value):
            changed.append(key)
            continue
        if old.leaf(old_net) is not None and old.leaf(old_net) == new.leaf(net):
            continue
        if old.structure(old_net) == new.structure(net):
            continue
        candidates.append(key)
        prover.ask(old, old_net, new, net)
    simulated = len(changed)
    proved = prover.run(os.path.join(args.work, "sinks.smt2"), args.processes)
    for key in candidates:
        if ("o", old_sinks[key][2], "n", new_sinks[key][2], False) not in proved:
            changed.append(key)
    changed.sort()
    print(f"eco diff: {simulated} sinks differ in simulation, {len(candidates)} agree but differ in structure, "
          f"{len(candidates) - (len(changed) - simulated)} of those proved equal")

    # Old nets that the routed database still has as synthesized, by simulated value
    by_value = defaultdict(list)
    for net, (inst, pin) in old.driver.items():
        if old.kind(inst) != "gate" or old.leaf(net) is not None:
            continue
        by_value[old.value(net, leaf_value)].append(net)
    leaf_by_value = {}
    for leaf in list(leaf_values):
        leaf_by_value.setdefault(leaf_values[leaf], leaf)

    # Ask which nets of the changed cones equal an old net or a leaf
    changed_nets = [new_sinks[key][2] for key in changed]
    for inst in added:
        for pin, pin_net in new.inputs(inst):
            if pin not in CLOCK_PINS:
                changed_nets.append(pin_net)
    cone = new.cone(changed_nets, lambda net: False)
    pairs = 0
    for net in cone:
        value = new.value(net, leaf_value)
        for old_net in by_value.get(value, [])[:2]:
            prover.ask(old, old_net, new, net)
            pairs += 1
        for old_net in by_value.get(~value & MASK, [])[:2]:
            prover.ask(old, old_net, new, net, inverted=True)
            pairs += 1
    proved_nets = prover.run(os.path.join(args.work, "nets.smt2"), args.processes)
    equal_old = {}
    inverse_old = {}
    for _, old_net, _, new_net, inverted in sorted(proved_nets):
        (inverse_old if inverted else equal_old).setdefault(new_net, old_net)
    print(f"eco diff: {len(cone)} gates in the changed cones, {pairs} pairs asked, {len(equal_old)} nets found "
          f"in the layout, {len(set(inverse_old) - set(equal_old))} more as complements")

    # Walk each changed cone back to leaves and reusable nets
    new_cells = {}
    net_refs = {}
    reused = set()
    inverters = []

    def leaf_ref(net):
        leaf = new.leaf(net)
        kind, _, rest = leaf.partition(":")
        if kind in ("reg", "macro"):
            inst, pin = rest.rsplit(":", 1)
            if inst in added:
                return f"new:{net}"
            term_net = routed.cells[inst][1].get(pin)
            return f"net:{term_net}" if term_net else f"term:{inst}:{pin}"
        if kind == "port":
            return f"net:{port_inner_net(routed, rest)}"
        if kind == "const":
            return f"const:{rest}"
        fail(f"a cone of the new netlist reaches {leaf}")

    def resolve(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in net_refs:
                continue
            if new.leaf(current) is not None:
                net_refs[current] = leaf_ref(current)
                continue
            if current in equal_old:
                net_refs[current] = f"net:{equal_old[current]}"
                reused.add(equal_old[current])
                continue
            if current in inverse_old:
                # One inverter on the layout's complement replaces the whole cone behind this net
                name = f"eco_inv_{len(inverters)}"
                inverters.append(f"  {{{tcl(name)} {tcl(INVERTER)} {{A {tcl('net:' + inverse_old[current])} "
                                 f"Y {tcl('new:' + current)}}}}}")
                net_refs[current] = f"new:{current}"
                reused.add(inverse_old[current])
                continue
            inst, _ = new.driver[current]
            new_cells[inst] = None
            for pin, pin_net in new.cells[inst][1].items():
                if new.is_output(inst, pin):
                    net_refs[pin_net] = f"new:{pin_net}"
                else:
                    stack.append(pin_net)
        return net_refs[net]

    sink_edits = []
    for key in changed:
        inst, pin, net = new_sinks[key]
        if inst in added:
            continue
        ref = resolve(net)
        if inst is None:
            routed_inst, routed_pin, routed_net = port_sink(routed, pin)
        else:
            routed_inst, routed_pin = inst, pin
            if pin not in routed.cells[inst][1]:
                fail(f"pin {inst}/{pin} is not connected in the routed netlist")
            routed_net = routed.cells[inst][1][pin]
        if ref == f"net:{routed_net}":
            continue
        sink_edits.append((routed_inst, routed_pin, ref))
    for inst in added:
        new_cells[inst] = None
        for pin, pin_net in new.cells[inst][1].items():
            if new.is_output(inst, pin):
                net_refs[pin_net] = f"new:{pin_net}"
            elif pin not in CLOCK_PINS:
                resolve(pin_net)

    # Constants get a tie cell of their own next to each load
    ties = []

    def tie_for(ref):
        name = f"eco_tie_{len(ties)}"
        master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if ref.endswith("1") else ("TIELOx1_ASAP7_75t_R", "L")
        ties.append(f"  {{{tcl(name)} {tcl(master)} {{{pin} {tcl('new:' + name)}}}}}")
        return f"new:{name}"

    cell_lines = []
    for inst in new_cells:
        master, pins = new.cells[inst]
        connections = []
        for pin, pin_net in sorted(pins.items()):
            if pin in CLOCK_PINS and inst in added:
                continue
            ref = resolve(pin_net)
            if ref.startswith("const:"):
                ref = tie_for(ref)
            connections.append(f"{tcl(pin)} {tcl(ref)}")
        name = inst if inst in added else f"eco_{inst}"
        cell_lines.append(f"  {{{tcl(name)} {tcl(master)} {{{' '.join(connections)}}}}}")
    final_sinks = []
    for routed_inst, routed_pin, ref in sink_edits:
        if ref.startswith("const:"):
            ref = tie_for(ref)
        final_sinks.append((routed_inst, routed_pin, ref))

    # Sweep the routed netlist: what is left without a load once the changed sinks let go
    loads = {net: set(items) for net, items in routed.loads.items()}
    for routed_inst, routed_pin, _ in final_sinks:
        net = routed.cells[routed_inst][1].get(routed_pin)
        if net is not None:
            loads[net].discard((routed_inst, routed_pin))
    kept_nets = {ref[4:] for ref in net_refs.values() if ref.startswith("net:")} | reused

    # Take removed registers out of their scan chains: each scan input behind the flop's output,
    # through buffers, moves to the removed flop's own scan input
    dropped = set()
    relinks = []
    removed_set = set(removed)

    def chain_input(inst):
        # Scan input of a removed flop, past any removed flops ahead of it in the chain
        net = routed.cells[inst][1].get("SI")
        source = net
        while source in routed.driver:
            driver, _ = routed.driver[source]
            driver_master, driver_pins = routed.cells[driver]
            if driver in removed_set:
                return chain_input(driver)
            if not BUFFER.match(driver_master):
                break
            source = driver_pins.get("A")
        return net

    for inst in removed:
        master, pins = routed.cells[inst]
        scan_in = chain_input(inst)
        front = [pins.get("QN")]
        while front:
            net = front.pop()
            for load_inst, load_pin in list(loads.get(net, [])):
                load_master, load_pins = routed.cells[load_inst]
                if load_inst in removed_set:
                    continue
                if load_pin == "SI":
                    relinks.append((load_inst, load_pin, scan_in))
                    loads[net].discard((load_inst, load_pin))
                elif BUFFER.match(load_master) and load_pin == "A":
                    if routed.ports.get(load_pins.get("Y")) == "output":
                        relinks.append((load_inst, load_pin, scan_in))
                        loads[net].discard((load_inst, load_pin))
                    else:
                        front.append(load_pins.get("Y"))
        dropped.add(inst)
        for pin, net in pins.items():
            if not routed.is_output(inst, pin) and net in loads:
                loads[net].discard((inst, pin))
    changed_pins = {(i, p) for i, p, _ in final_sinks} | {(i, p) for i, p, _ in relinks}
    stale = [(inst, pin) for inst, pin in changed_pins if inst in dropped]
    if stale:
        fail(f"a removed register is also edited: {stale[0]}")

    # Remove gates until every remaining output has a load
    work = list(routed.cells)
    while work:
        inst = work.pop()
        if inst in dropped or routed.kind(inst) in ("register", "macro"):
            continue
        master, pins = routed.cells[inst]
        outs = [net for pin, net in pins.items() if routed.is_output(inst, pin)]
        if not outs:
            continue
        if any(loads.get(net) or routed.ports.get(net) == "output" or net in kept_nets for net in outs):
            continue
        dropped.add(inst)
        for pin, net in pins.items():
            if not routed.is_output(inst, pin) and net in loads:
                loads[net].discard((inst, pin))
                if net in routed.driver:
                    work.append(routed.driver[net][0])

    # Logic that stays may still read a removed register where the proofs showed that its value
    # does not matter there; such loads get a tie cell instead
    tied = 0
    for inst in removed:
        for pin, net in routed.cells[inst][1].items():
            if routed.is_output(inst, pin):
                for load in sorted(loads.get(net, [])):
                    if load[0] not in dropped and load not in changed_pins:
                        final_sinks.append((load[0], load[1], tie_for("const:0")))
                        changed_pins.add(load)
                        tied += 1
    for inst in dropped:
        for pin, net in routed.cells[inst][1].items():
            if routed.is_output(inst, pin):
                for load in loads.get(net, []):
                    if load[0] not in dropped and load not in changed_pins:
                        fail(f"removed cell {inst} still drives {load[0]}/{load[1]}")

    # Clock peers: routed registers on the same source, whose leaf nets a new flop can join
    peers = defaultdict(list)
    for inst, (master, pins) in routed.cells.items():
        if routed.kind(inst) == "register" and "CLK" in pins and inst not in dropped:
            peers[clock_source(routed, pins["CLK"])].append(inst)
    clock_lines = []
    sources = set()
    for inst, pin, source, net in clocks:
        if source.startswith("gate:") and source[5:] in added:
            clock_lines.append(f"  {{{tcl(inst)} {tcl(pin)} {tcl('new:' + net)}}}")
            continue
        if source not in peers:
            fail(f"clock source {source} of {inst} has no register in the routed netlist")
        sources.add(source)
        clock_lines.append(f"  {{{tcl(inst)} {tcl(pin)} {tcl('peer:' + source)}}}")
    peer_lines = [f"  {tcl(source)} {{{' '.join(tcl(peer) for peer in peers[source])}}}" for source in sorted(sources)]

    # Write the edit list
    removed_gates = sorted(dropped - set(removed))
    with open(args.tcl, "w") as out:
        out.write("# Functional ECO edits\n\n")
        out.write("set eco_removed_registers {\n" + "".join(f"  {tcl(inst)}\n" for inst in removed) + "}\n\n")
        out.write("set eco_removed_cells {\n" + "".join(f"  {tcl(inst)}\n" for inst in removed_gates) + "}\n\n")
        out.write("set eco_relinks {\n" + "".join(f"  {{{tcl(i)} {tcl(p)} {tcl('net:' + n)}}}\n" for i, p, n in relinks) + "}\n\n")
        out.write("set eco_added_registers {\n" + "".join(f"  {tcl(inst)}\n" for inst in added) + "}\n\n")
        out.write("set eco_cells {\n" + "\n".join(cell_lines + ties + inverters) + "\n}\n\n")
        out.write("set eco_sinks {\n" + "".join(f"  {{{tcl(i)} {tcl(p)} {tcl(r)}}}\n" for i, p, r in final_sinks) + "}\n\n")
        out.write("set eco_clocks {\n" + "\n".join(clock_lines) + "\n}\n\n")
        out.write("set eco_clock_peers {\n" + "\n".join(peer_lines) + "\n}\n")

    # Report
    gates = [inst for inst in new_cells if inst not in added]
    lines = [
        f"new netlist        {args.new}",
        f"routed netlist     {args.routed}",
        f"registers added    {len(added)}",
        f"registers removed  {len(removed)}",
        f"sinks changed      {len(changed)}",
        f"sinks edited       {len(final_sinks)}",
        f"clock pins         {len(clocks)}",
        f"gates added        {len(gates)}",
        f"ties added         {len(ties)}",
        f"inverters added    {len(inverters)}",
        f"nets reused        {len(reused)}",
        f"gates removed      {len(removed_gates)}",
        f"chain relinks      {len(relinks)}",
        f"loads tied off     {tied}",
        f"seconds            {time.time() - started:.0f}",
        "",
        "changed sinks:",
    ] + [f"  {key}" for key in changed] + ["", "added registers:"] + [f"  {inst}" for inst in added] + \
        ["", "removed registers:"] + [f"  {inst}" for inst in removed] + \
        ["", "added gates:"] + [f"  {new.cells[inst][0]} {inst}" for inst in gates] + \
        ["", "removed gates:"] + [f"  {routed.cells[inst][0]} {inst}" for inst in removed_gates]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines[2:15]:
        print(f"eco diff: {line}")
    print(f"eco diff: wrote {args.tcl}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\\\S+|[\w$]+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1", "tri"}


def fail(message):
    print(f"scan chains: FAIL: {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_bits(text):
    # Expand a concatenation, most significant bit first
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.loads = defaultdict(list)

    def connect(self):
        for inst, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads[net].append((inst, pin))


def read_netlist(path):
    # Split into modules, then statements
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        module = Module(header.split("(")[0].strip())
        for statement in rest.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for port in match.group(5).split(","):
                    port = clean(port)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            module.ports[f"{port}[{bit}]"] = match.group(1)
                    else:
                        module.ports[port] = match.group(1)
                continue
            if words[0] == "assign":
                left, _, right = statement.replace("assign", "", 1).partition("=")
                module.cells[f"assign:{clean(left)}"] = ("assign", {"A": clean(right), "Y": clean(left)})
                continue
            if words[0] in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                fail(f"{path}: cannot read statement: {statement.strip()[:120]}")
            master, inst = clean(match.group(1)), clean(match.group(2))
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                bits = split_bits(net)
                pin = clean(pin)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            module.cells[inst] = (master, pins)
        module.connect()
        modules[module.name] = module
    return modules


def next_element(module, net, blocks):
    # Follow buffers and inverters from a net to the next chain element
    found = []
    front = [(net, 0)]
    visited = {net}
    while front:
        net, inversions = front.pop()
        if net.startswith("scan_out[") and module.ports.get(net) == "output":
            found.append(("port", net, None, inversions))
        for inst, pin in module.loads.get(net, []):
            master, pins = module.cells[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst, pins.get("QN"), inversions + 1))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", inst, pins.get("Q"), inversions))
            elif master in blocks and pin.startswith("scan_in["):
                found.append(("block", inst, pin, inversions))
            elif (BUFFER.match(master) or master == "assign") and pin == "A":
                output = pins.get("Y")
                if output and output not in visited:
                    visited.add(output)
                    front.append((output, inversions))
            elif INVERTER.match(master) and pin == "A":
                output = pins.get("Y")
                if output and output not in visited:
                    visited.add(output)
                    front.append((output, inversions + 1))
    return found


def trace(module, chain, blocks):
    # Walk from scan_in[chain] to scan_out[chain], counting flops and inversions
    net = f"scan_in[{chain}]"
    if module.ports.get(net) != "input":
        fail(f"{module.name} has no input {net}")
    length = 0
    inversions = 0
    path = []
    entered = []
    seen = set()
    while True:
        found = next_element(module, net, blocks)
        if len(found) != 1:
            where = path[-1] if path else net
            names = ", ".join(item[1] for item in found) or "nothing"
            fail(f"{module.name} chain {chain}: after {where} ({length} flops) the chain reaches {names}")
        kind, name, output, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"{module.name} chain {chain} leaves at {name}")
            return length, inversions % 2, path, entered
        if name in seen:
            fail(f"{module.name} chain {chain}: {name} is reached twice")
        seen.add(name)
        path.append(name)
        if kind == "flop":
            length += 1
        elif kind == "block":
            master = module.cells[name][0]
            index = int(re.search(r"\[(\d+)\]", output).group(1))
            entered.append(f"{name}[{index}]")
            block_length, block_inverts = blocks[master][index]
            length += block_length
            inversions += block_inverts
            output = module.cells[name][1].get(f"scan_out[{index}]")
        if not output:
            fail(f"{module.name} chain {chain}: {name} has no output net")
        net = output


def trace_all(module, chains, blocks):
    # Trace every chain and account for every scan flop
    results = []
    on_chains = set()
    for chain in range(chains):
        length, invert, path, entered = trace(module, chain, blocks)
        flops = [name for name in path if SCAN_FLOP.match(module.cells[name][0])]
        latches = [name for name in path if LATCH.match(module.cells[name][0])]
        on_chains.update(flops)
        print(f"scan chains: {module.name} chain {chain}: {length} flops ({len(flops)} own, "
              f"{len(latches)} lockup latches{', through ' + ' '.join(entered) if entered else ''}), "
              f"{'inverting' if invert else 'not inverting'}")
        results.append((length, invert))
    flops = [name for name, (master, _) in module.cells.items() if SCAN_FLOP.match(master)]
    off = sorted(set(flops) - on_chains)
    print(f"scan chains: {module.name}: {len(on_chains)} of {len(flops)} scan flops on the chains")
    if off:
        fail(f"{module.name}: {len(off)} scan flops on no chain, first {off[0]}")
    return results


def break_chain(path, out_path, module, fault, blocks):
    # Write a copy with one fault halfway along chain 3's own flops
    flops = [name for name in trace(module, 3, blocks)[2] if SCAN_FLOP.match(module.cells[name][0])]
    victim = flops[len(flops) // 2]
    before = flops[len(flops) // 2 - 1]
    master = module.cells[victim][0]
    text = open(path).read()
    found = re.search(r"\b" + re.escape(master) + r"\s+\\?" + re.escape(victim) + r"\s*\(", text)
    if not found:
        fail(f"break: cannot find {victim} in {path}")
    start = found.start()
    end = text.index(";", start)
    cell = text[start:end]
    if fault == "se":
        changed = re.sub(r"\.SE\s*\([^)]*\)", ".SE(1'b0)", cell)
        print(f"scan chains: break: {victim} takes SE from 1'b0")
    else:
        source = module.cells[before][1]["SI"]
        changed = re.sub(r"\.SI\s*\([^)]*\)", f".SI({source})", cell)
        print(f"scan chains: break: {victim} takes SI from {source}, skipping {before}")
    if changed == cell:
        fail(f"break: {victim} is unchanged")
    open(out_path, "w").write(text[:start] + changed + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths")
    parser.add_argument("--break", dest="fault", choices=["si", "se"], help="write a broken copy instead")
    parser.add_argument("--out", help="broken copy")
    args = parser.parse_args()

    # Trace the hardened blocks first
    blocks = {}
    for item in args.block:
        name, _, block_path = item.partition("=")
        print(f"scan chains: reading {block_path}")
        block = read_netlist(block_path).get(name)
        if block is None:
            fail(f"{block_path} has no module {name}")
        blocks[name] = trace_all(block, args.chains, {})

    print(f"scan chains: reading {args.netlist}")
    module = read_netlist(args.netlist).get(args.top)
    if module is None:
        fail(f"{args.netlist} has no module {args.top}")

    if args.fault:
        break_chain(args.netlist, args.out, module, args.fault, blocks)
        return

    results = trace_all(module, args.chains, blocks)
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain, (length, invert) in enumerate(results):
                out.write(f"+chain{chain}_length={length}\n+chain{chain}_invert={invert}\n")
    print("scan chains: PASS")


if __name__ == "__main__":
    main()

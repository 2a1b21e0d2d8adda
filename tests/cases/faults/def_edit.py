#!/usr/bin/env python3
# Damage a placed or routed DEF

import argparse
import fnmatch
import os
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def fail(message):
    print(f"def edit: {message}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    first = last = None
    for index, line in enumerate(lines):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            first = index + 1
        elif line.startswith("END COMPONENTS"):
            last = index
            break
    if units is None or first is None or last is None:
        fail(f"{path} has no units or no components")
    return lines, units, range(first, last)


def write(path, lines):
    partial = f"{path}.partial"
    with open(partial, "w") as handle:
        handle.writelines(lines)
    os.replace(partial, path)


def unescape(name):
    return name.replace("\\", "")


def matches(name, pattern):
    name = unescape(name)
    return name == pattern or fnmatch.fnmatchcase(name, pattern)


def is_logic(master):
    return FLAVOUR.match(master) and not master.startswith(("FILLER", "TAPCELL", "DECAP"))


def masters_of(flavour):
    path = os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    with open(path) as handle:
        return set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))


def move(args):
    lines, units, components = read(args.def_file)
    delta = (round(args.dx * units), round(args.dy * units))
    moved = 0
    for index in components:
        found = COMPONENT.match(lines[index])
        if not found or not matches(found.group(2), args.instance):
            continue
        place = PLACEMENT.search(lines[index])
        if not place:
            fail(f"{found.group(2)} is not placed")
        x = int(place.group(2)) + delta[0]
        y = int(place.group(3)) + delta[1]
        lines[index] = lines[index][:place.start()] + f"+ {place.group(1)} ( {x} {y} )" + lines[index][place.end():]
        print(f"def edit: {found.group(2)} moved by ({args.dx}, {args.dy}) um to ({x / units:.3f}, {y / units:.3f})")
        moved += 1
    if moved == 0:
        fail(f"no component matches {args.instance}")
    write(args.def_file, lines)


def swap(args):
    lines, _, components = read(args.def_file)
    for pattern in args.instances:
        swapped = 0
        for index in components:
            found = COMPONENT.match(lines[index])
            if not found or not matches(found.group(2), pattern) or found.group(4) == args.master:
                continue
            lines[index] = found.expand(r"\g<1>\g<2>\g<3>") + args.master + found.group(5) + "\n"
            swapped += 1
        if swapped == 0:
            fail(f"no component matches {pattern} with another master than {args.master}")
        print(f"def edit: {swapped} components matching {pattern} now {args.master}")
    write(args.def_file, lines)


def flavour(args):
    lines, _, components = read(args.def_file)
    available = masters_of(args.to)

    # Count logic cells by flavour
    logic = []
    already = 0
    for index in components:
        found = COMPONENT.match(lines[index])
        if not found or not is_logic(found.group(4)):
            continue
        kind = FLAVOUR.match(found.group(4))
        if kind.group(2) == args.to:
            already += 1
        else:
            logic.append((index, found, kind))
    total = already + len(logic)
    wanted = int(total * args.share / 100.0) + 1

    # Swap in file order up to the share
    swapped = 0
    for index, found, kind in logic:
        if already + swapped >= wanted:
            break
        master = kind.group(1) + args.to
        if master not in available:
            continue
        lines[index] = found.expand(r"\g<1>\g<2>\g<3>") + master + found.group(5) + "\n"
        swapped += 1
    share = 100.0 * (already + swapped) / total
    print(f"def edit: {swapped} cells swapped to {args.to}, {already + swapped} of {total} logic cells ({share:.1f} %)")
    if already + swapped < wanted:
        fail(f"only {share:.1f} % reached, {args.share} % asked")
    write(args.def_file, lines)


def nets_section(lines):
    first = last = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            first = index + 1
        elif first is not None and line.startswith("END NETS"):
            last = index
            break
    if first is None or last is None:
        fail("no nets section")
    return first, last


def net_blocks(lines):
    # Each net with its lines and connections
    first, last = nets_section(lines)
    index = first
    while index < last:
        found = re.match(r"\s*-\s+(\S+)", lines[index])
        if not found:
            index += 1
            continue
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        head = " ".join(line.strip() for line in lines[start:index + 1]).split("+ ROUTED")[0]
        yield found.group(1), start, index, head
        index += 1


def busiest_clock(lines):
    best = None
    for name, start, end, head in net_blocks(lines):
        if "USE CLOCK" not in head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0])
        count = sum(1 for _, pin in pins if pin == "CLK")
        if best is None or count > best[0]:
            best = (count, name, pins[0][0] if pins else "-")
    if best is None:
        fail("no clock net")
    print(f"def edit: {best[1]} drives {best[0]} register clock pins from {best[2]}")
    return best[1]


def wire_points(line):
    # Points of a routed path
    points = []
    for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", line.split(" RECT ")[0]):
        last = points[-1] if points else (None, None)
        points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
    return points


def detour(args):
    lines, units, _ = read(args.def_file)
    name = args.net if args.net else busiest_clock(lines)
    block = next(((start, end, head) for net, start, end, head in net_blocks(lines) if unescape(net) == unescape(name)), None)
    if block is None:
        fail(f"no net {name}")
    start, end, head = block
    driver = re.search(r"\(\s*(\S+)\s+\S+\s*\)", head).group(1)

    # Collect points and straight wires
    points = []
    straight = []
    for index in range(start, end + 1):
        found = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(TAPER\s+)?(.*)$", lines[index])
        if not found:
            continue
        path = wire_points(found.group(3))
        points.extend(path)
        if len(path) == 2 and not found.group(2) and found.group(1) in args.layers.split(","):
            straight.append((index, found.group(1), path))

    # Take the longest straight wire that no other wire joins between its ends, so that the teeth carry
    # all of its current
    def inside(point, wire):
        (x1, y1), (x2, y2) = wire
        return (min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
                and point not in wire)
    chosen = None
    for index, layer, wire in straight:
        if wire[0] == wire[1] or any(inside(point, wire) for point in points):
            continue
        length = abs(wire[0][0] - wire[1][0]) + abs(wire[0][1] - wire[1][1])
        if chosen is None or length > chosen[0]:
            chosen = (length, index, layer, wire)
    if chosen is None:
        fail(f"{name} has no straight wire on {args.layers} to replace")
    _, index, layer, ((x1, y1), (x2, y2)) = chosen

    # Fold the wire into teeth toward the die's centre
    die = [int(value) for value in next(re.findall(r"-?\d+", line) for line in lines if line.startswith("DIEAREA"))]
    along_x = y1 == y2
    span = abs(x2 - x1) if along_x else abs(y2 - y1)
    pitch = round(args.pitch * units)
    periods = span // (2 * pitch)
    if periods == 0:
        fail(f"the longest straight wire of {name} is too short for teeth {args.pitch} um apart")
    depth = round(args.length * units / (2 * periods))
    step = (1 if (x2 if along_x else y2) > (x1 if along_x else y1) else -1) * pitch
    if along_x:
        side = 1 if y1 < (die[1] + die[3]) / 2 else -1
        tip = y1 + side * depth
        corners = []
        for period in range(periods):
            base = x1 + 2 * period * step
            corners += [(base, tip), (base + step, tip), (base + step, y1), (base + 2 * step, y1)]
        corners.append((x2, y1))
    else:
        side = 1 if x1 < (die[0] + die[2]) / 2 else -1
        tip = x1 + side * depth
        corners = []
        for period in range(periods):
            base = y1 + 2 * period * step
            corners += [(tip, base), (tip, base + step), (x1, base + step), (x1, base + 2 * step)]
        corners.append((x1, y2))
    low, high = (die[1], die[3]) if along_x else (die[0], die[2])
    if not low <= tip <= high:
        fail(f"teeth of {depth / units:.1f} um leave the die")
    path = f"( {x1} {y1} ) " + " ".join(f"( {x} {y} )" for x, y in corners)
    keyword = "ROUTED" if "ROUTED" in lines[index] else "NEW"
    prefix = lines[index][:lines[index].index(keyword)]
    ending = " ;" if lines[index].rstrip().endswith(";") else ""
    lines[index] = f"{prefix}{keyword} {layer} {path}{ending}\n"
    print(f"def edit: {name} from {driver}: the {layer} wire ({x1 / units:.3f}, {y1 / units:.3f}) to "
          f"({x2 / units:.3f}, {y2 / units:.3f}) folded into {2 * periods} teeth of {depth / units:.1f} um, "
          f"{2 * periods * depth / units:.0f} um longer")
    write(args.def_file, lines)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("move", help="move components by a distance in um")
    command.add_argument("def_file")
    command.add_argument("instance", help="instance name or pattern, without escapes")
    command.add_argument("dx", type=float)
    command.add_argument("dy", type=float)
    command.set_defaults(run=move)

    command = commands.add_parser("swap", help="give components another master")
    command.add_argument("def_file")
    command.add_argument("master")
    command.add_argument("instances", nargs="+", help="instance names or patterns, without escapes")
    command.set_defaults(run=swap)

    command = commands.add_parser("detour", help="fold the net's longest straight wire into teeth")
    command.add_argument("def_file")
    command.add_argument("length", type=float, help="um of extra wire")
    chosen = command.add_mutually_exclusive_group(required=True)
    chosen.add_argument("--net")
    chosen.add_argument("--busiest-clock", action="store_true", help="the clock net with most register clock pins")
    command.add_argument("--layers", default="M2,M3,M4,M5", help="layers of the wire to replace")
    command.add_argument("--pitch", type=float, default=0.2, help="um between teeth")
    command.set_defaults(run=detour)

    command = commands.add_parser("flavour", help="swap logic cells to one threshold flavour up to a share")
    command.add_argument("def_file")
    command.add_argument("--to", choices=["R", "L", "SL"], required=True)
    command.add_argument("--share", type=float, required=True, help="percent of logic cells")
    command.set_defaults(run=flavour)

    args = parser.parse_args()
    print(f"def edit: {args.command} in {args.def_file}")
    args.run(args)


if __name__ == "__main__":
    main()

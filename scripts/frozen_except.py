#!/usr/bin/env python3
"""Write the [frozen] table of an ECO's sign-off: every cell that the ECO removed, and every flop that it added to the clock tree."""
import argparse
import re

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL)")


def components(path):
    # Instance name and master of every component of a DEF
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
    if not cells:
        raise SystemExit(f"frozen except: FAIL no components in {path}")
    return cells


def toml_list(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--start-config", required=True, help="path of the start as the configuration names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed = sorted(name for name, master in start.items() if name not in final and not FILL.match(master))
    added_flops = sorted(name for name, master in final.items() if name not in start and FLOP.match(master))
    hold = [name for name in removed if name.startswith("hold")]
    print(f"frozen except: {len(removed)} cells removed ({len(hold)} of them hold buffers), "
          f"{len(added_flops)} flops added")

    with open(args.out, "w") as out:
        out.write("# Frozen layout of release 1.1's partition, written by scripts/frozen_except.py from the released\n")
        out.write("# and the changed DEF; do not edit\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start_config}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('reason = "the functional ECO of the credit token removes the cones of the registers whose '
                  'function changed and the registers that the change drops, takes out released hold buffers '
                  'whose paths keep the hold margin without them to recover area, and adds the new cones and '
                  'registers, whose clock pins join leaves of the released tree; every other cell keeps its '
                  'place and every pin its shape"\n')
        out.write(f"except = {toml_list(removed + added_flops)}\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Cell models for gate-level simulation

import argparse
import re

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]


def rework(module):
    # Drive the timing checks' delayed inputs straight from the pins, and drop the specify block
    delayed = re.findall(r"\bdelayed_(\w+)", module)
    names = sorted({name for name in delayed if not name.endswith("__bar")})
    module = re.sub(r"\n\s*specify\b.*?\bendspecify", "", module, flags=re.S)
    if names:
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in names)
        module = re.sub(r"(\n\t// Function\n)", "\n" + assigns + r"\1", module, count=1)

    # Delay register and latch outputs by 10 ps, so that zero-delay clock trees and clock gates cannot race them
    return re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", module)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", help="folder of the kit's Verilog models")
    parser.add_argument("out")
    parser.add_argument("--flavours", default="R L SL")
    args = parser.parse_args()

    parts = ["`timescale 1ns/10ps\n"]
    for name in KIT_FILES:
        text = open(f"{args.kit}/{name}").read()
        text = re.sub(r"\bmodule\b.*?\bendmodule\b", lambda match: rework(match.group(0)), text, flags=re.S)
        for flavour in args.flavours.split():
            parts.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    open(args.out, "w").write("\n".join(parts))
    modules = "".join(parts).count("\nmodule ")
    print(f"cell models: {modules} modules in {args.out}")


if __name__ == "__main__":
    main()

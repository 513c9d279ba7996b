#!/usr/bin/env python3
# Run-time SRAM views

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def write_lef(source, target):
    text = open(source).read()

    # Give each input pin a gate area. The kit's LEF has none, so the antenna
    # checker would pass nets into the macro that break the rule in the GDS.
    count = 0

    def add_gate_area(match):
        nonlocal count
        count += 1
        return match.group(0) + "\n" + match.group(1) + GATE_AREA

    text = re.sub(r"^(\s*)DIRECTION INPUT ;", add_gate_area, text, flags=re.M)
    open(target, "w").write(text)
    print(f"macro_views: {target}: gate area on {count} input pins")
    return count


def write_lib(source, target):
    text = open(source).read()

    # Drop the 0.04 ns pin limit that no cell can meet; the SDC limit applies
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    count = len(pattern.findall(text))
    text = pattern.sub("", text)
    open(target, "w").write(text)
    print(f"macro_views: {target}: removed {count} max_transition limits")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)

    inputs = write_lef(os.path.join(kit, "lef", MACRO + ".lef"),
                       os.path.join(args.out, MACRO + ".lef"))
    limits = write_lib(os.path.join(kit, "lib", MACRO + "_TT_1p8V_25C.lib"),
                       os.path.join(args.out, MACRO + ".lib"))

    # Check the counts: din0, addr0, addr1, wmask0 and five controls
    if inputs != 32 + 9 + 9 + 4 + 5 or limits != 3:
        sys.exit("macro_views: unexpected pin or limit count in the kit's views")


if __name__ == "__main__":
    main()

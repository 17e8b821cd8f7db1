#!/usr/bin/env python3
# ============================================================================
# sram_power_free_lib.py : SRAM Liberty views without power, for sign-off
# ============================================================================
# The specification (section 11) sets the SRAM power for IR analysis at
# 4 mW for each fakeram7_64x256 and 2.5 mW for each fakeram_256x64 at
# 1.1 GHz. The sign-off command adds its per-macro power (macro_mw) to the
# power that a macro's Liberty view gives, so each SRAM is counted once at
# the specified figure only if its Liberty view carries no power. This
# script writes a copy of the kit's Liberty view of each SRAM with every
# internal_power group taken out and the cell's leakage set to 0. Timing,
# pins and every other attribute are left as the kit gives them. The copies
# are written under build/ and never committed.
#
#   python3 scripts/sram_power_free_lib.py --lib-dir DIR --out DIR NAME ...
#
# It fails if a view is missing, has no internal_power group or no cell
# leakage to take out, or if a power group is left in the copy.
# ============================================================================

import argparse
import os
import re
import sys


def strip_power(text, name):
    """Return the Liberty text with internal_power groups removed."""
    out = []
    pos = 0
    removed = 0
    pattern = re.compile(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", re.M)
    while True:
        match = pattern.search(text, pos)
        if not match:
            out.append(text[pos:])
            break
        out.append(text[pos:match.start()])
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            sys.exit(f"sram_power_free_lib: {name}: unbalanced internal_power group")
        # the rest of the closing brace's line goes too
        end = text.find("\n", index)
        pos = len(text) if end < 0 else end + 1
        removed += 1
    if removed == 0:
        sys.exit(f"sram_power_free_lib: {name}: no internal_power group found")
    result, leaks = re.subn(r"(?m)^(\s*)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;",
                            r"\1cell_leakage_power : 0.0;", "".join(out))
    if leaks != 1:
        sys.exit(f"sram_power_free_lib: {name}: {leaks} cell_leakage_power lines, expected 1")
    if re.search(r"\b(internal_power|rise_power|fall_power|leakage_power)\s*\(", result):
        sys.exit(f"sram_power_free_lib: {name}: a power group is left")
    return result, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="the kit's Liberty folder")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("names", nargs="+", help="SRAM cell names")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        source = os.path.join(args.lib_dir, f"{name}.lib")
        if not os.path.isfile(source):
            sys.exit(f"sram_power_free_lib: {source} not found")
        with open(source) as handle:
            text = handle.read()
        result, removed = strip_power(text, name)
        header = (f"/* Written by scripts/sram_power_free_lib.py from the kit's {name}.lib:\n"
                  f"   {removed} internal_power groups taken out and the cell leakage set\n"
                  f"   to 0, so that sign-off counts the SRAM at its macro_mw figure alone. */\n")
        target = os.path.join(args.out, f"{name}.lib")
        with open(target, "w") as handle:
            handle.write(header + result)
        print(f"sram_power_free_lib: {target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the 128 x 64 part's top from the standard top's source."""

import argparse
import sys

# each edit and the number of places it must apply to
EDITS = [
    ("// rtl/pse_top_128x64.sv, the 128 x 64 part's top, is written from this file (scripts/derive_top.py)\n",
     "// written by scripts/derive_top.py from rtl/pse_top.sv; edit that file, not this one\n", 1),
    ("\nmodule pse_top\n", "\nmodule pse_top_128x64\n", 1),
    ("  pse_sram_512x64 u_sram_", "  pse_sram_1024x64 u_sram_", 8),
]


def derive(text):
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise ValueError(f"{old.strip()!r} found {found} times, expected {count}")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="rtl/pse_top.sv")
    parser.add_argument("--out", default="rtl/pse_top_128x64.sv")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()
    try:
        derived = derive(open(args.source).read())
        if args.check:
            if open(args.out).read() != derived:
                print(f"{args.out} is not what {args.source} gives: run scripts/derive_top.py")
                return 1
            print(f"{args.out} matches {args.source}")
            return 0
        with open(args.out, "w") as handle:
            handle.write(derived)
    except (OSError, ValueError) as error:
        print(f"derive_top: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Copy of a LEF abstract with one pin moved, on which the LEF comparison must fail."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

# frame_strobe slides one M5 track (48 nm) east along the north edge, so it stays a legal pin
# that only an exact comparison of the shapes can tell from the base design's.
PIN = "frame_strobe"
SHIFT_UM = Decimal("0.048")


def move_pin(text):
    block = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", text, re.S | re.M)
    if not block:
        raise SystemExit(f"lef_moved_pin: no PIN {PIN} in the LEF")

    def shift(match):
        x0, y0, x1, y1 = (Decimal(value) for value in match.groups())
        return f"RECT  {x0 + SHIFT_UM:f} {y0:f} {x1 + SHIFT_UM:f} {y1:f} ;"

    moved, count = re.subn(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", shift, block.group(0))
    if count == 0:
        raise SystemExit(f"lef_moved_pin: no RECT of {PIN} in the LEF")
    return text[:block.start()] + moved + text[block.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(move_pin(text))
    print(f"lef_moved_pin: {PIN} moved by {SHIFT_UM} um in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Damaged copy of the hand-off views, on which the views check must fail."""

import argparse
import re
import sys
from pathlib import Path

# pin: link_valid moved from the west edge to the same height on the east edge of the LEF.
# arc: the setup arc of link_data[5] in the SS model made 30 ps longer.
PIN = "link_valid"
ARC_PIN = "link_data[5]"
ARC_SHIFT = 30.0


def move_pin(text):
    width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))
    block = re.search(rf"  PIN {re.escape(PIN)}\n.*?  END {re.escape(PIN)}\n", text, re.S)

    def mirror(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {width - x1:g} {y0:g} {width - x0:g} {y1:g} ;"

    moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", mirror, block.group(0))
    if moved == block.group(0):
        raise SystemExit(f"damaged_views: no shape of {PIN} in the LEF")
    return text[:block.start()] + moved + text[block.end():]


def shift_arc(text):
    start = text.index(f'pin("{ARC_PIN}")')
    end = text.index("pin(", start + 1)
    pin = text[start:end]
    arc = re.search(r"timing\(\) \{\s*related_pin : \"clk_dsp\";\s*timing_type : setup_rising;.*?\n      \}\n", pin, re.S)
    if not arc:
        raise SystemExit(f"damaged_views: no setup arc of {ARC_PIN} in the SS model")

    def shift(match):
        values = [f"{float(value) + ARC_SHIFT:g}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    shifted = re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', shift, arc.group(0))
    return text[:start] + pin[:arc.start()] + shifted + pin[arc.end():] + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=("pin", "arc"), required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = Path(args.views).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    damaged = "ddc.lef" if args.case == "pin" else "ddc_ss.lib"
    for view in views.iterdir():
        target = out / view.name
        if view.name == damaged or not view.is_file():
            continue
        target.unlink(missing_ok=True)
        target.symlink_to(view)
    text = (views / damaged).read_text()
    changed = move_pin(text) if args.case == "pin" else shift_arc(text)
    (out / damaged).write_text(changed)
    print(f"damaged_views: {args.case} case in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

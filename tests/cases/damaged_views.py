#!/usr/bin/env python3
"""Damaged copy of the hand-off views, on which the views check must fail."""

import argparse
import os
import re
import sys
from pathlib import Path

# pin: link_valid moved from the west edge to the same height on the east edge of the LEF.
# arc: the setup arc of link_data[5] in the SS model made 30 ps longer.
# symmetry: the SYMMETRY statement taken out of the LEF, so that FN is no longer allowed.
# mirror: SYMMETRY X Y in the LEF, which also allows FS and S.
# reset: the setup arc of dsp_rst_n to clk_dsp in the SS model made 30 ps longer.
# recovery: the setup arc of presetn to pclk in the SS model turned into a recovery arc.
# capacitance: every capacitance of dsp_rst_n in the FF model doubled.
PIN = "link_valid"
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


def set_symmetry(text, symmetry):
    statement = re.compile(r"^  SYMMETRY [^;]*;\n", re.M)
    if len(statement.findall(text)) != 1:
        raise SystemExit("damaged_views: no single SYMMETRY statement in the LEF")
    return statement.sub(f"  SYMMETRY {symmetry} ;\n" if symmetry else "", text)


# Pin block of a Liberty view, from its pin( line to the next pin
def pin_span(text, pin):
    start = text.index(f'pin("{pin}")')
    return start, text.index("pin(", start + 1)


def arc_span(pin_text, clock, pin):
    arc = re.search(rf"timing\(\) \{{\s*related_pin : \"{clock}\";\s*timing_type : setup_rising;.*?\n      \}}\n",
                    pin_text, re.S)
    if not arc:
        raise SystemExit(f"damaged_views: no setup arc of {pin} to {clock}")
    return arc


def shift_arc(text, pin, clock):
    start, end = pin_span(text, pin)
    arc = arc_span(text[start:end], clock, pin)

    def shift(match):
        values = [f"{float(value) + ARC_SHIFT:g}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    shifted = re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', shift, arc.group(0))
    return text[:start + arc.start()] + shifted + text[start + arc.end():]


def make_recovery(text, pin, clock):
    start, end = pin_span(text, pin)
    arc = arc_span(text[start:end], clock, pin)
    changed = arc.group(0).replace("timing_type : setup_rising;", "timing_type : recovery_rising;")
    return text[:start + arc.start()] + changed + text[start + arc.end():]


def double_capacitance(text, pin):
    start, end = pin_span(text, pin)
    head_end = text.find("timing()", start, end)
    head_end = end if head_end < 0 else head_end

    def double(match):
        values = ", ".join(f"{2 * float(value):.6f}" for value in re.findall(r"[\d.]+", match.group(2)))
        return match.group(1) + values + match.group(3)

    head = re.sub(r"(\b(?:rise_|fall_)?capacitance(?:_range)? *[:(] *)([\d., ]+)( *\)?;)", double, text[start:head_end])
    return text[:start] + head + text[head_end:]


# Each case damages one view, named by the part after the block's name
CASES = {
    "pin": (".lef", move_pin),
    "arc": ("_ss.lib", lambda text: shift_arc(text, "link_data[5]", "clk_dsp")),
    "symmetry": (".lef", lambda text: set_symmetry(text, "")),
    "mirror": (".lef", lambda text: set_symmetry(text, "X Y")),
    "reset": ("_ss.lib", lambda text: shift_arc(text, "dsp_rst_n", "clk_dsp")),
    "recovery": ("_ss.lib", lambda text: make_recovery(text, "presetn", "pclk")),
    "capacitance": ("_ff.lib", lambda text: double_capacitance(text, "dsp_rst_n")),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", default=os.environ.get("FLOW_BLOCK") or "ddc",
                        help="name of the views, by default the flow's FLOW_BLOCK")
    args = parser.parse_args()

    views = Path(args.views).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    suffix, damage = CASES[args.case]
    damaged = args.block + suffix
    if not (views / damaged).is_file():
        raise SystemExit(f"damaged_views: no {damaged} in {views}")
    for view in views.iterdir():
        target = out / view.name
        if view.name == damaged or not view.is_file():
            continue
        target.unlink(missing_ok=True)
        target.symlink_to(view)
    text = (views / damaged).read_text()
    changed = damage(text)
    if changed == text:
        raise SystemExit(f"damaged_views: the {args.case} case changed nothing in {damaged}")
    (out / damaged).write_text(changed)
    print(f"damaged_views: {args.case} case in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

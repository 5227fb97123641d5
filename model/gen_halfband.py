#!/usr/bin/env python3
"""Halfband coefficient design for HB1 and HB2, and a check of the committed values."""

import argparse
import pathlib
import re
import sys

import numpy as np

import ddc_model

SCALE = 2 ** 17
HALF = SCALE // 2

# Passband edges as a share of each filter's input rate
FILTERS = {
    "HB1": {"pairs": 3, "passband": 0.1, "stopband": 0.4},
    "HB2": {"pairs": 6, "passband": 0.2, "stopband": 0.3},
}


def design(pairs, passband):
    """Minimax fit of 0.5 + 2 sum a_k cos((2k-1)w) to 1 over the passband.

    A halfband's response mirrors about a quarter of the rate, so its error in the
    stopband equals that in the passband and only the passband is fitted. The fit is
    least squares with Lawson's reweighting, which moves it to equal ripple.
    """
    w = np.linspace(0.0, 2 * np.pi * passband, 600)
    basis = np.array([[2 * np.cos((2 * k - 1) * x) for k in range(1, pairs + 1)] for x in w])
    target = np.full(w.size, 0.5)
    weight = np.ones(w.size)
    for _ in range(200):
        root = np.sqrt(weight)
        taps, *_ = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)
        error = np.abs(basis @ taps - target)
        weight = weight * (error + 1e-12)
        weight /= weight.sum()

    # Quantize, then put the rounding error on the tap next to the centre so that
    # the gain at zero frequency is exactly 1
    quantized = [int(value) for value in np.round(taps * SCALE)]
    quantized[0] += HALF // 2 - sum(quantized)
    return quantized


def full_taps(pairs):
    """Taps from h[0] to h[L-1], with the centre at 0.5 and every other tap zero."""
    length = 4 * len(pairs) - 1
    centre = length // 2
    taps = [0] * length
    taps[centre] = HALF
    for k, value in enumerate(pairs):
        taps[centre - (2 * k + 1)] = value
        taps[centre + (2 * k + 1)] = value
    return tuple(taps)


def response_db(taps, band):
    w = np.linspace(band[0], band[1], 2000) * 2 * np.pi
    n = np.arange(len(taps)) - len(taps) // 2
    h = np.array(taps) / SCALE
    gain = np.abs(np.array([np.sum(h * np.cos(n * x)) for x in w]))
    return 20 * np.log10(np.maximum(gain, 1e-12))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare the design with the model and the RTL, and fail on a difference")
    args = parser.parse_args()

    committed = {"HB1": ddc_model.HB1_TAPS, "HB2": ddc_model.HB2_TAPS}
    rtl = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ddc_carrier.sv").read_text()
    failures = 0
    for name, spec in FILTERS.items():
        pairs = design(spec["pairs"], spec["passband"])
        taps = full_taps(pairs)
        passband = response_db(taps, (0.0, spec["passband"]))
        stopband = response_db(taps, (spec["stopband"], 0.5))
        print(f"{name}: {len(taps)} taps, pairs {pairs}, passband ripple "
              f"{passband.min():+.3f} to {passband.max():+.3f} dB, stopband {stopband.max():.1f} dB")
        if not args.check:
            continue
        if taps != committed[name]:
            print(f"{name}: the model's taps {committed[name]} differ from the design")
            failures += 1
        written = ", ".join(f"{'-' if value < 0 else ''}17'sd{abs(value)}" for value in pairs)
        if re.search(re.escape(written), rtl) is None:
            print(f"{name}: the RTL does not hold the pairs {written}")
            failures += 1
    if failures:
        sys.exit(f"{failures} coefficient sets differ from the design")
    if args.check:
        print("the model and the RTL hold the designed coefficients")


if __name__ == "__main__":
    main()

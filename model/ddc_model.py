#!/usr/bin/env python3
"""Bit-exact reference model of one DDC carrier and of its slot pairing."""

import argparse
import math
import sys

TABLE_SIZE = 256
CIC_WIDTH = 28
CIC_MASK = (1 << CIC_WIDTH) - 1

# Halfband taps, scaled by 2**17, indexed from the first tap
HB1_TAPS = (1273, 0, -7618, 0, 39113, 65536, 39113, 0, -7618, 0, 1273)
HB2_TAPS = (-945, 0, 1784, 0, -3446, 0, 6370, 0, -12645, 0, 41650, 65536,
            41650, 0, -12645, 0, 6370, 0, -3446, 0, 1784, 0, -945)

# CIC rate change for each DECIM value
CIC_RATE = {0: 2, 1: 4, 2: 8}

BANK_WORDS = 256


def quarter_table():
    table = []
    for k in range(TABLE_SIZE):
        value = 2047 * math.sin(2 * math.pi * (k + 0.5) / 1024)
        table.append(math.floor(value + 0.5))
    return table


TABLE = quarter_table()


def sincos(phase):
    """Sine and cosine of a 32-bit phase, from its top ten bits."""
    index = (phase >> 22) & 0x3FF
    quadrant = index >> 8
    k = index & 0xFF
    near = TABLE[k]
    far = TABLE[255 - k]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return far, -near
    if quadrant == 2:
        return -near, -far
    return -far, near


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def round_half_even(value, shift):
    """value / 2**shift rounded to the nearest integer, ties to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def mix(i, q, phase):
    s, c = sincos(phase)
    mixed_i = (i * c + q * s + 128) >> 8
    mixed_q = (q * c - i * s + 128) >> 8
    return mixed_i, mixed_q


class Cic:
    """Order-4 CIC for one component, integrators and combs modulo 2**28."""

    def __init__(self, rate):
        self.rate = rate
        self.shift = 4 * int(math.log2(rate)) - 2
        self.integrators = [0, 0, 0, 0]
        self.combs = [0, 0, 0, 0]
        self.count = 0

    def step(self, u):
        i1, i2, i3, i4 = self.integrators
        self.integrators = [(i1 + u) & CIC_MASK, (i2 + i1) & CIC_MASK,
                            (i3 + i2) & CIC_MASK, (i4 + i3) & CIC_MASK]
        self.count += 1
        if self.count < self.rate:
            return None
        self.count = 0

        value = self.integrators[3]
        for stage in range(4):
            previous = self.combs[stage]
            self.combs[stage] = value
            value = (value - previous) & CIC_MASK
        return signed(value, CIC_WIDTH) >> self.shift


class Halfband:
    """Halfband filter that forms a sum at every odd input index."""

    def __init__(self, taps):
        self.taps = taps
        self.history = [0] * len(taps)
        self.count = 0

    def step(self, x):
        self.history = [x] + self.history[:-1]
        self.count += 1
        if self.count % 2:
            return None
        return sum(h * v for h, v in zip(self.taps, self.history))


class Carrier:
    """One carrier's data path from link samples to 16-bit output samples."""

    def __init__(self, freq, decim):
        rate = CIC_RATE[decim]
        self.freq = freq & 0xFFFFFFFF
        self.phase = 0
        self.cic = [Cic(rate), Cic(rate)]
        self.hb1 = [Halfband(HB1_TAPS), Halfband(HB1_TAPS)]
        self.hb2 = [Halfband(HB2_TAPS), Halfband(HB2_TAPS)]
        self.clipped = False

    def set_freq(self, freq):
        """New phase step, used from the next step on."""
        self.freq = freq & 0xFFFFFFFF

    def step(self, i, q):
        """Take one link sample; give (I, Q) when an output is formed.

        self.clipped then tells whether sat16 clipped I or Q of that sample.
        """
        mixed = mix(signed(i, 12), signed(q, 12), self.phase)
        self.phase = (self.phase + self.freq) & 0xFFFFFFFF

        result = []
        clipped = False
        for part in range(2):
            v = self.cic[part].step(mixed[part])
            if v is None:
                continue
            a1 = self.hb1[part].step(v)
            if a1 is None:
                continue
            y1 = saturate((a1 + (1 << 16)) >> 17, 18)
            a2 = self.hb2[part].step(y1)
            if a2 is None:
                continue
            rounded = round_half_even(a2, 19)
            result.append(saturate(rounded, 16))
            clipped |= result[-1] != rounded
        if not result:
            return None
        self.clipped = clipped
        return tuple(result)


def sample_word(sample):
    """32-bit output word, Q in bits 31:16 and I in bits 15:0."""
    i, q = sample
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def beat_word(first, second):
    return (sample_word(second) << 32) | sample_word(first)


class SlotBuffer:
    """Pairing register and the two banks of one carrier.

    Events are fed in the order in which they reach the buffer. A release
    turns the written bank into a slot, kept in self.slots as a list of
    64-bit beat words; an empty bank gives no slot. Every sample fed here is
    one that the buffer takes. A clipped one sets the sticky SATURATED bit,
    unless it is the second sample of a pair that a full bank drops, which
    sets OVERFLOW alone (release 1.3).
    """

    def __init__(self):
        self.slots = []
        self.bank = []
        self.pending = None
        self.second = False
        self.dropped = 0
        self.overflow = False
        self.saturated = False

    def sample(self, sample, clipped=False):
        second = self.second
        self.second = not second
        if len(self.bank) == BANK_WORDS:
            self.dropped += 1
            if second:
                self.overflow = True
            else:
                self.saturated |= clipped
            return
        self.saturated |= clipped
        if self.pending is None:
            self.pending = sample
            return
        self.bank.append(beat_word(self.pending, sample))
        self.pending = None

    def release(self):
        if self.bank:
            self.slots.append(self.bank)
        self.bank = []

    def disable(self):
        self.bank = []
        self.pending = None
        self.second = False


def run(samples, freq, decim):
    carrier = Carrier(freq, decim)
    outputs = []
    for i, q in samples:
        out = carrier.step(i, q)
        if out is not None:
            outputs.append(out)
    return outputs


def main():
    parser = argparse.ArgumentParser(
        description="Filter link samples, one 'I Q' pair a line, into output samples.")
    parser.add_argument("--freq", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--decim", type=int, choices=(0, 1, 2), default=0)
    args = parser.parse_args()

    samples = []
    for line in sys.stdin:
        fields = line.split()
        if len(fields) == 2:
            samples.append((int(fields[0]), int(fields[1])))

    for i, q in run(samples, args.freq, args.decim):
        print(i, q)


if __name__ == "__main__":
    main()

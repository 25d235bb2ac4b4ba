#!/usr/bin/env python3
"""Cromarty-HARQ reference model"""

import argparse
import os
import sys
from dataclasses import dataclass

BUFFER = 8192
WORD_VALUES = 8
ROW_VALUES = 64
ROWS = 128
SOFT_MAX = 127
BEAT_LANES = 16

# Modulation code (Qm / 2) to bits per symbol and symbols per full beat
QM_BITS = {1: 2, 2: 4, 3: 6, 4: 8}
BEAT_SYMBOLS = {1: 8, 2: 4, 3: 2, 4: 2}

# A planted fault breaks one rule so that the self-test can be seen to fail.
# Name it in HARQ_REF_FAULT or with --fault, for example
#   HARQ_REF_FAULT=filler python3 model/harq_ref.py --selftest
FAULTS = ("saturate", "clamp", "gold", "interleave", "filler", "valid", "drain", "order")
fault = os.environ.get("HARQ_REF_FAULT", "")


# Allocation context

@dataclass
class Context:
    x1: int
    x2: int
    e: int
    k0: int
    nu: int
    ncb: int
    fs: int
    f: int
    base: int
    qm: int
    newtx: int

    @property
    def bits(self):
        return QM_BITS[self.qm]

    @property
    def layers(self):
        return self.nu + 1

    @property
    def nprime(self):
        return self.ncb - self.f

    def check(self):
        problems = []
        if self.qm not in QM_BITS:
            problems.append("qm must be 1 to 4")
        elif self.e <= 0 or self.e % (self.bits * self.layers):
            problems.append("E must be a positive multiple of Qm times the layer count")
        if not 1 <= self.ncb <= BUFFER:
            problems.append("Ncb must be 1 to 8192")
        if not 0 <= self.f <= 1023 or self.fs + self.f > self.ncb or self.nprime <= 0:
            problems.append("filler range must lie inside [0, Ncb) and leave positions")
        if not 0 <= self.k0 < self.ncb:
            problems.append("k0 must be below Ncb")
        if not 0 <= self.base < ROWS or not 0 <= self.nu <= 3:
            problems.append("base or layer count out of range")
        if not 0 <= self.x1 < 1 << 31 or not 0 <= self.x2 < 1 << 31:
            problems.append("Gold states are 31 bits")
        if self.e >= 1 << 16:
            problems.append("E is 16 bits")
        if problems:
            raise ValueError("; ".join(problems))

    def stage_words(self):
        return [
            self.x1,
            self.x2,
            self.e | self.k0 << 16 | self.nu << 29,
            (self.ncb - 1) | self.fs << 16,
            self.f | self.base << 10 | self.qm << 17 | self.newtx << 20,
        ]

    @classmethod
    def from_stage(cls, words):
        return cls(
            x1=words[0] & 0x7FFFFFFF,
            x2=words[1] & 0x7FFFFFFF,
            e=words[2] & 0xFFFF,
            k0=words[2] >> 16 & 0x1FFF,
            nu=words[2] >> 29 & 0x3,
            ncb=(words[3] & 0x1FFF) + 1,
            fs=words[3] >> 16 & 0x1FFF,
            f=words[4] & 0x3FF,
            base=words[4] >> 10 & 0x7F,
            qm=words[4] >> 17 & 0x7,
            newtx=words[4] >> 20 & 0x1,
        )


# Value rules

def clamp_input(value):
    if fault == "clamp":
        return value
    return max(-SOFT_MAX, value)


def saturate(value):
    if fault == "saturate":
        return (value + 128) % 256 - 128
    return max(-SOFT_MAX, min(SOFT_MAX, value))


# Layer regroup

def regroup(layer_beats, qm):
    """Codeword-order LLRs of one symbol group, from its beats in layer order."""
    bits = QM_BITS[qm]
    layers = len(layer_beats)
    symbols = len(layer_beats[0]) // bits
    out = []
    for m in range(layers * symbols):
        beat = layer_beats[m % layers]
        start = (m // layers) * bits
        out.extend(beat[start:start + bits])
    return out


def layer_groups(codeword, ctx):
    """Split codeword-order LLRs into symbol groups of per-layer beats, as the detector sends them."""
    bits = ctx.bits
    per_layer = BEAT_SYMBOLS[ctx.qm]
    symbols = len(codeword) // bits
    groups = []
    first = 0
    while first < symbols:
        count = min(per_layer, (symbols - first) // ctx.layers)
        if count == 0:
            raise ValueError("symbol count is not a multiple of the layer count")
        beats = []
        for layer in range(ctx.layers):
            beat = []
            for t in range(count):
                m = first + t * ctx.layers + layer
                beat.extend(codeword[m * bits:(m + 1) * bits])
            beats.append(beat)
        groups.append(beats)
        first += count * ctx.layers
    return groups


# Descrambling

def gold_step(x1, x2):
    x1 = x1 >> 1 | ((x1 >> 3 ^ x1) & 1) << 30
    if fault == "gold":
        x2 = x2 >> 1 | ((x2 >> 3 ^ x2 >> 2 ^ x2) & 1) << 30
    else:
        x2 = x2 >> 1 | ((x2 >> 3 ^ x2 >> 2 ^ x2 >> 1 ^ x2) & 1) << 30
    return x1, x2


def gold_bits(x1, x2, count):
    out = []
    for _ in range(count):
        out.append((x1 ^ x2) & 1)
        x1, x2 = gold_step(x1, x2)
    return out


def descramble(llrs, x1, x2):
    return [-clamp_input(v) if c else clamp_input(v) for v, c in zip(llrs, gold_bits(x1, x2, len(llrs)))]


# De-rate-matching

def rate_matched_index(n, ctx):
    if fault == "interleave":
        return n
    rows = ctx.e // ctx.bits
    return (n % ctx.bits) * rows + n // ctx.bits


def filler_below(position, ctx):
    return max(0, min(position, ctx.fs + ctx.f) - ctx.fs)


def position_of(e_index, ctx):
    if fault == "filler":
        return (ctx.k0 + e_index) % ctx.ncb
    p0 = ctx.k0 - filler_below(ctx.k0, ctx)
    nf = (p0 + e_index) % ctx.nprime
    return nf if nf < ctx.fs else nf + ctx.f


def address_of(position, ctx):
    return (ROW_VALUES * ctx.base + position) % BUFFER


def is_filler(position, ctx):
    return ctx.fs <= position < ctx.fs + ctx.f


def drain_length(ctx):
    if fault == "drain":
        return ctx.ncb
    if ctx.newtx and ctx.k0 == 0 and ctx.e < ctx.nprime:
        last = position_of(ctx.e - 1, ctx)
        return min(ctx.ncb, -(-(last + 1) // BEAT_LANES) * BEAT_LANES)
    return ctx.ncb


# Soft buffer with one valid bit per bank word

class SoftBuffer:
    def __init__(self):
        self.values = [0] * BUFFER
        self.valid = [False] * (BUFFER // WORD_VALUES)

    def reset(self):
        self.valid = [False] * len(self.valid)

    def clear_rows(self, first, count):
        if fault == "valid":
            return
        for row in range(first, first + count):
            word = (row % ROWS) * (ROW_VALUES // WORD_VALUES)
            for offset in range(ROW_VALUES // WORD_VALUES):
                self.valid[word + offset] = False

    def read(self, address):
        return self.values[address] if self.valid[address // WORD_VALUES] else 0

    def write(self, address, value):
        word = address // WORD_VALUES
        if not self.valid[word]:
            start = word * WORD_VALUES
            self.values[start:start + WORD_VALUES] = [0] * WORD_VALUES
            self.valid[word] = True
        self.values[address] = value


# Block

class Harq:
    def __init__(self):
        self.buffer = SoftBuffer()
        self.dropped_beyond_e = 0

    def core_reset(self):
        self.buffer.reset()

    def arm(self, ctx):
        ctx.check()
        rows = -(-ctx.ncb // ROW_VALUES)
        self.buffer.clear_rows(ctx.base, rows)

    def fill(self, ctx, values):
        if ctx.newtx:
            raise ValueError("a new transmission takes no fill")
        if len(values) > ctx.ncb:
            raise ValueError("fill longer than Ncb")
        for position, value in enumerate(values):
            self.buffer.write(address_of(position, ctx), clamp_input(value))

    def ingest(self, ctx, codeword):
        """Combine codeword-order LLRs; LLRs from index E on are dropped."""
        kept = codeword[:ctx.e]
        self.dropped_beyond_e += len(codeword) - len(kept)
        llrs = descramble(kept, ctx.x1, ctx.x2)
        order = range(len(llrs))
        if fault == "order":
            order = [n ^ 1 for n in order]
        for n in order:
            address = address_of(position_of(rate_matched_index(n, ctx), ctx), ctx)
            self.buffer.write(address, saturate(self.buffer.read(address) + llrs[n]))

    def drain(self, ctx):
        out = []
        for position in range(drain_length(ctx)):
            if is_filler(position, ctx):
                out.append(SOFT_MAX)
            else:
                out.append(self.buffer.read(address_of(position, ctx)))
        return out

    def run(self, ctx, fill_values, codeword):
        self.arm(ctx)
        if not ctx.newtx:
            self.fill(ctx, fill_values)
        self.ingest(ctx, codeword)
        return self.drain(ctx)


# Self-test on hand-computed cases

def plain_context(**fields):
    values = dict(x1=0, x2=0, e=8, k0=0, nu=0, ncb=8, fs=8, f=0, base=0, qm=1, newtx=1)
    values.update(fields)
    return Context(**values)


def selftest():
    checks = []

    def expect(name, got, want):
        checks.append((name, got == want, got, want))
        print(f"  {'ok  ' if got == want else 'FAIL'} {name}", flush=True)

    # Gold sequence from single-bit states
    ones = [n for n, c in enumerate(gold_bits(1, 0, 63)) if c]
    expect("gold x1 only", ones, [0, 31, 59, 62])
    ones = [n for n, c in enumerate(gold_bits(0, 1, 63)) if c]
    expect("gold x2 only", ones, [0, 31, 59, 60, 61, 62])

    # Clamp then negate
    expect("descramble", descramble([10, -128, 5, -7], 0b0011, 0), [-10, 127, 5, -7])

    # Bit deinterleaver, 16QAM, E 8
    ctx = plain_context(qm=2)
    expect("deinterleave", [rate_matched_index(n, ctx) for n in range(8)], [0, 2, 4, 6, 1, 3, 5, 7])

    # k0 past a filler range, wrap at N'
    ctx = plain_context(e=34, ncb=20, fs=8, f=4, k0=10)
    expect("k0 and filler", [position_of(e, ctx) for e in (0, 7, 8, 15, 16)], [12, 19, 0, 7, 12])
    ctx = plain_context(e=34, ncb=20, fs=8, f=4, k0=9)
    expect("k0 inside filler", position_of(0, ctx), 12)

    # Saturating combine
    expect("saturate", [saturate(120 + 20), saturate(-120 - 20)], [127, -127])

    # Two LLRs for one value in one beat, lower lane first
    ctx = plain_context(e=2, ncb=1, fs=1, newtx=0)
    model = Harq()
    expect("lane order", model.run(ctx, [100], [-100, 100]), [100])

    # One QPSK allocation, no scrambling
    model = Harq()
    ctx = plain_context()
    expect("qpsk allocation", model.run(ctx, [], [1, 2, 3, 4, 5, 6, 7, 8]), [1, 3, 5, 7, 2, 4, 6, 8])

    # Retransmission over a fill with -128 clamped
    retx = plain_context(newtx=0)
    expect("retransmission", model.run(retx, [10] * 7 + [-128], [1, 2, 3, 4, 5, 6, 7, 8]),
           [11, 13, 15, 17, 12, 14, 16, -119])

    # New transmission on the same region reads zero
    expect("new transmission clears", model.run(ctx, [], [1, 2, 3, 4, 5, 6, 7, 8]), [1, 3, 5, 7, 2, 4, 6, 8])

    # Positions after the end of a fill read zero
    model = Harq()
    ctx = plain_context(ncb=16, fs=16, newtx=0, e=8)
    model.run(plain_context(ncb=16, fs=16, e=16), [], [50] * 16)
    expect("fill end", model.run(ctx, [9] * 10, [0] * 8), [9] * 10 + [0] * 6)

    # Repetition with saturation, QPSK, Ncb 8, E 16
    model = Harq()
    ctx = plain_context(e=16)
    llrs = [100, 100, -3, 4, 60, 70, -90, -90, 1, 2, 3, 4, 5, 6, 7, 8]
    expect("repetition", model.run(ctx, [], llrs), [127, 1, 127, -127, 3, 7, 11, 15])

    # Shortened drain of a new transmission with k0 0
    model = Harq()
    ctx = plain_context(e=20, ncb=100, fs=100)
    expect("short drain", len(model.run(ctx, [], [1] * 20)), 32)
    ctx = plain_context(e=100, ncb=100, fs=100)
    expect("no wrap at N'", len(model.run(ctx, [], [1] * 100)), 100)
    ctx = plain_context(e=20, ncb=100, fs=24, f=8)
    drained = model.run(ctx, [], [1] * 20)
    expect("short drain filler", drained[18:32], [1, 1] + [0] * 4 + [127] * 8)
    ctx = plain_context(e=20, ncb=100, fs=100, k0=4)
    expect("k0 drains all", len(model.run(ctx, [], [1] * 20)), 100)

    # Layer regroup and its inverse
    codeword = regroup([[1, 2, 3, 4], [5, 6, 7, 8]], 1)
    expect("regroup", codeword, [1, 2, 5, 6, 3, 4, 7, 8])
    ctx = plain_context(nu=1, e=len(codeword))
    expect("layer groups", layer_groups(codeword, ctx), [[[1, 2, 3, 4], [5, 6, 7, 8]]])

    # LLRs past E
    model = Harq()
    model.run(plain_context(), [], list(range(10)))
    expect("beyond E", model.dropped_beyond_e, 2)

    # Register fields, 10-bit filler length
    ctx = plain_context(e=4096, k0=4000, nu=3, ncb=8192, fs=1000, f=703, base=127, qm=4, newtx=1, x1=1 << 30)
    expect("stage fields", Context.from_stage(ctx.stage_words()), ctx)
    expect("stage4 filler", ctx.stage_words()[4] & 0x3FF, 703)

    failed = [name for name, good, _, _ in checks if not good]
    if failed:
        print(f"selftest: {len(failed)} of {len(checks)} checks FAILED ({', '.join(failed)})")
        return 1
    print(f"selftest: {len(checks)} checks passed")
    return 0


def main():
    global fault
    parser = argparse.ArgumentParser(description="Cromarty-HARQ reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed cases")
    parser.add_argument("--fault", default=fault, help="plant one broken rule: " + ", ".join(FAULTS))
    args = parser.parse_args()
    if args.fault and args.fault not in FAULTS:
        parser.error(f"unknown fault {args.fault}")
    fault = args.fault
    if fault:
        print(f"planted fault: {fault}")
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())

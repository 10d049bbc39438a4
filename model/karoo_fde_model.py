"""Bit-exact reference model of the Karoo-FDE chain."""

from dataclasses import dataclass, field

import numpy as np

WORD_BITS = 10
INPUT_BITS = 6
SOFT_BITS = 8
SUM_BITS = 16
BLOCK_PAIRS = 256
DATA_SYMBOLS = 448
FIRST_DATA_POSITION = 32
TAP_COUNT = 8
LOAD_BEATS = 260
FLUSH_PAIRS = 768
TIMEOUT_CYCLES = 128

MOD_BPSK = 0
MOD_QPSK = 1
MOD_QAM16 = 2


# common operations

def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV8 = np.array([bitrev(p, 8) for p in range(BLOCK_PAIRS)])


def twiddle(exponent, points, inverse=False):
    """Twiddle of W_points^exponent as integer arrays, 1.0 = 256."""
    angle = 2.0 * np.pi * (np.asarray(exponent) % points) / points
    real = np.floor(256.0 * np.cos(angle) + 0.5).astype(np.int64)
    sine = 256.0 * np.sin(angle)
    imag = np.floor((sine if inverse else -sine) + 0.5).astype(np.int64)
    return real, imag


def complex_product(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def twiddle_multiply(x, w, word_bits):
    real, imag = complex_product(x, w)
    return sat(round_shift(real, 8), word_bits), sat(round_shift(imag, 8), word_bits)


def butterfly_output(value, halve, word_bits):
    if halve:
        value = value >> 1
    return sat(value, word_bits)


# transforms

def stage_twiddle_exponents(stage):
    """Exponents of W256 applied after forward stage 2, 4 or 6, by position."""
    position = np.arange(BLOCK_PAIRS)
    order = np.array([0, 2, 1, 3])
    if stage == 2:
        return (position % 64) * order[position >> 6]
    if stage == 4:
        return 4 * (position % 16) * order[(position >> 4) % 4]
    if stage == 6:
        return 16 * (position % 4) * order[(position >> 2) % 4]
    raise ValueError(stage)


def sdf_stage(x, delay, trivial, halve, inverse, word_bits):
    """In-place butterfly on groups of 2*delay positions.

    The trivial multiply applies in groups whose position bit 2*delay is
    set: -j on the second input (forward) or +j on the difference (inverse).
    """
    groups = BLOCK_PAIRS // (2 * delay)
    a_i, b_i = x[0].reshape(groups, 2, delay).transpose(1, 0, 2)
    a_q, b_q = x[1].reshape(groups, 2, delay).transpose(1, 0, 2)
    rotate = np.zeros((groups, 1), dtype=bool)
    if trivial:
        rotate[1::2] = True

    if not inverse:
        b_i, b_q = np.where(rotate, b_q, b_i), np.where(rotate, -b_i, b_q)
        sum_i, sum_q = a_i + b_i, a_q + b_q
        diff_i, diff_q = a_i - b_i, a_q - b_q
    else:
        sum_i, sum_q = a_i + b_i, a_q + b_q
        plain_i, plain_q = a_i - b_i, a_q - b_q
        diff_i = np.where(rotate, b_q - a_q, plain_i)
        diff_q = np.where(rotate, a_i - b_i, plain_q)

    out_i = np.stack([sum_i, diff_i], axis=1).reshape(BLOCK_PAIRS)
    out_q = np.stack([sum_q, diff_q], axis=1).reshape(BLOCK_PAIRS)
    return butterfly_output(out_i, halve, word_bits), butterfly_output(out_q, halve, word_bits)


def forward_path(x, scale, word_bits):
    """One 256-point radix-2^2 SDF path, natural in, bit-reversed out."""
    for stage in range(1, 9):
        delay = 256 >> stage
        halve = (scale >> (stage - 1)) & 1
        x = sdf_stage(x, delay, stage % 2 == 0, halve, False, word_bits)
        if stage in (2, 4, 6):
            x = twiddle_multiply(x, twiddle(stage_twiddle_exponents(stage), 256), word_bits)
    return x


# the twiddle after inverse delay D is the one before the forward stage of delay D
INVERSE_TWIDDLE_STAGE = {2: 6, 8: 4, 32: 2}


def inverse_path(x, scale, word_bits):
    """One 256-point DIT SDF path, bit-reversed in, natural out."""
    for step in range(1, 9):
        delay = 1 << (step - 1)
        halve = (scale >> step) & 1
        x = sdf_stage(x, delay, delay in (1, 4, 16, 64), halve, True, word_bits)
        if delay in INVERSE_TWIDDLE_STAGE:
            exponents = stage_twiddle_exponents(INVERSE_TWIDDLE_STAGE[delay])
            x = twiddle_multiply(x, twiddle(exponents, 256, inverse=True), word_bits)
    return x


def forward_transform(pairs, fft_scale, word_bits=WORD_BITS):
    """Block of 256 pairs (x[2m], x[2m+1]) to bins X[0..511] in natural order.

    pairs is a pair of integer arrays (I, Q) of 512 samples each, already in
    transform-word units.
    """
    even = forward_path((pairs[0][0::2], pairs[1][0::2]), fft_scale, word_bits)
    odd = forward_path((pairs[0][1::2], pairs[1][1::2]), fft_scale, word_bits)
    bins = BITREV8
    t = twiddle_multiply(odd, twiddle(bins, 512), word_bits)
    halve = (fft_scale >> 8) & 1
    low = [butterfly_output(even[c] + t[c], halve, word_bits) for c in (0, 1)]
    high = [butterfly_output(even[c] - t[c], halve, word_bits) for c in (0, 1)]
    out_i = np.zeros(512, dtype=np.int64)
    out_q = np.zeros(512, dtype=np.int64)
    out_i[bins], out_q[bins] = low
    out_i[bins + 256], out_q[bins + 256] = high
    return out_i, out_q


def coefficient_multiply(bins, coefficients, word_bits=WORD_BITS):
    real, imag = complex_product(bins, coefficients)
    return sat(round_shift(real, 10), word_bits), sat(round_shift(imag, 10), word_bits)


def inverse_transform(bins, ifft_scale, word_bits=WORD_BITS):
    """Bins Y[0..511] in natural order to samples x[0..511]."""
    k = BITREV8
    low = (bins[0][k], bins[1][k])
    high = (bins[0][k + 256], bins[1][k + 256])
    halve = ifft_scale & 1
    even = tuple(butterfly_output(low[c] + high[c], halve, word_bits) for c in (0, 1))
    diff = tuple(butterfly_output(low[c] - high[c], halve, word_bits) for c in (0, 1))
    odd = twiddle_multiply(diff, twiddle(k, 512, inverse=True), word_bits)
    even = inverse_path(even, ifft_scale, word_bits)
    odd = inverse_path(odd, ifft_scale, word_bits)
    out_i = np.zeros(512, dtype=np.int64)
    out_q = np.zeros(512, dtype=np.int64)
    out_i[0::2], out_q[0::2] = even
    out_i[1::2], out_q[1::2] = odd
    return out_i, out_q


# configuration and coefficient port

@dataclass
class Config:
    fft_scale: int = 0x155
    ifft_scale: int = 0x155
    scale_bpsk: int = 128
    scale_qpsk: int = 91
    scale_qam16: int = 40
    guard: int = 0x0000

    def ring_word(self):
        return (self.fft_scale
                | self.ifft_scale << 9
                | self.scale_bpsk << 18
                | self.scale_qpsk << 26
                | self.scale_qam16 << 34
                | self.guard << 42)

    @classmethod
    def from_ring_word(cls, word):
        return cls(word & 0x1FF, (word >> 9) & 0x1FF, (word >> 18) & 0xFF,
                   (word >> 26) & 0xFF, (word >> 34) & 0xFF, (word >> 42) & 0xFFFF)

    def slicer_scale(self, mod):
        return (self.scale_bpsk, self.scale_qpsk, self.scale_qam16, self.scale_qam16)[mod]

    def guard_codes(self):
        return [(self.guard >> (2 * n)) & 3 for n in range(8)]


@dataclass
class Coefficients:
    """Feedforward coefficients C[0..511] and feedback taps B_1..B_8, 1.0 = 1024."""
    ff_i: np.ndarray
    ff_q: np.ndarray
    taps_i: np.ndarray
    taps_q: np.ndarray

    @staticmethod
    def pack(value_i, value_q):
        return (int(value_i) & 0xFFF) | (int(value_q) & 0xFFF) << 12

    def beats(self):
        words = []
        for j in range(256):
            words.append(self.pack(self.ff_i[j], self.ff_q[j])
                         | self.pack(self.ff_i[j + 256], self.ff_q[j + 256]) << 24)
        for j in range(4):
            words.append(self.pack(self.taps_i[2 * j], self.taps_q[2 * j])
                         | self.pack(self.taps_i[2 * j + 1], self.taps_q[2 * j + 1]) << 24)
        return words

    @classmethod
    def from_beats(cls, words):
        values = []
        for word in words:
            for half in (0, 24):
                values.append((signed(word >> half, 12), signed(word >> (half + 12), 12)))
        ff = values[0:512:2] + values[1:512:2]
        taps = values[512:520]
        return cls(np.array([v[0] for v in ff]), np.array([v[1] for v in ff]),
                   np.array([v[0] for v in taps]), np.array([v[1] for v in taps]))


# input stage

@dataclass
class Cycle:
    valid: int = 0
    block: int = 0
    last: int = 0
    mod: int = 0
    i0: int = 0
    q0: int = 0
    i1: int = 0
    q1: int = 0

    def word(self):
        fields = ((self.i0, 6), (self.q0, 6), (self.i1, 6), (self.q1, 6),
                  (self.mod, 2), (self.last, 1), (self.block, 1), (self.valid, 1))
        value = 0
        offset = 0
        for field_value, width in fields:
            value |= (field_value & ((1 << width) - 1)) << offset
            offset += width
        return value

    @classmethod
    def from_word(cls, word):
        def part(offset, width):
            return (word >> offset) & ((1 << width) - 1)
        return cls(part(28, 1), part(27, 1), part(26, 1), part(24, 2),
                   part(0, 6), part(6, 6), part(12, 6), part(18, 6))


@dataclass
class Block:
    packet: bool
    mod: int
    samples_i: list = field(default_factory=list)
    samples_q: list = field(default_factory=list)
    first_cycle: int = 0
    completed: int = 0
    stages: dict = field(default_factory=dict)
    decisions: list = field(default_factory=list)
    soft: list = field(default_factory=list)


@dataclass
class Flags:
    misaligned: bool = False
    timeout: bool = False
    partial_load: bool = False
    dropped: bool = False

    def status(self):
        return (int(self.dropped) << 3 | int(self.partial_load) << 2
                | int(self.timeout) << 1 | int(self.misaligned))


class InputStage:
    """Cycle-level framing of the sample port.

    Only the valid blocks are kept, because flush blocks carry an invalid tag
    and never reach a lane.
    """

    IDLE, OPEN, COMPLETE, FLUSH = range(4)

    def __init__(self, word_bits=WORD_BITS):
        self.word_bits = word_bits
        self.state = self.IDLE
        self.blocks = []
        self.flags = Flags()
        self.block = None
        self.pairs = 0
        self.last_taken = False
        self.idle = 0
        self.remaining = 0
        self.cycle = 0

    def push(self, pair):
        shift = self.word_bits - INPUT_BITS
        self.block.samples_i += [signed(pair[0], 6) << shift, signed(pair[2], 6) << shift]
        self.block.samples_q += [signed(pair[1], 6) << shift, signed(pair[3], 6) << shift]
        self.pairs += 1

    def push_zero(self):
        self.block.samples_i += [0, 0]
        self.block.samples_q += [0, 0]
        self.block.completed += 1
        self.pairs += 1

    def end_packet(self):
        self.state = self.FLUSH
        self.remaining = FLUSH_PAIRS

    def step(self, cycle, accept=True):
        c = cycle
        pair = (c.i0, c.q0, c.i1, c.q1)

        # a pair without a strobe between packets is ignored and sets no flag
        if self.state == self.IDLE:
            if not (c.valid and c.block):
                return
            if not accept:
                self.flags.dropped = True
                return
            self.block = Block(packet=True, mod=c.mod, first_cycle=self.cycle)
            self.blocks.append(self.block)
            self.pairs = 0
            self.last_taken = bool(c.last)
            self.idle = 0
            self.state = self.OPEN
            self.push(pair)
            return

        if self.state == self.OPEN:
            if c.valid:
                self.idle = 0
                if self.pairs == BLOCK_PAIRS:
                    mod = self.block.mod
                    if c.block:
                        mod = c.mod
                        self.last_taken = bool(c.last)
                    else:
                        self.flags.misaligned = True
                    self.block = Block(packet=False, mod=mod, first_cycle=self.cycle)
                    self.blocks.append(self.block)
                    self.pairs = 0
                elif c.block:
                    self.flags.misaligned = True
                    if c.last:
                        self.last_taken = True
                self.push(pair)
                if self.pairs == BLOCK_PAIRS and self.last_taken:
                    self.end_packet()
                return
            # fires in the 128th cycle in a row without a pair
            self.idle += 1
            if self.idle >= TIMEOUT_CYCLES:
                self.flags.timeout = True
                if self.pairs == BLOCK_PAIRS:
                    self.end_packet()
                else:
                    self.state = self.COMPLETE
            return

        # completion and flush discard every pair
        if c.valid and c.block:
            self.flags.dropped = True
        if self.state == self.COMPLETE:
            self.push_zero()
            if self.pairs == BLOCK_PAIRS:
                self.end_packet()
            return
        self.remaining -= 1
        if self.remaining == 0:
            self.state = self.IDLE

    def run(self, cycles, accept=None):
        for n, cycle in enumerate(cycles):
            self.step(cycle, True if accept is None else bool(accept[n]))
            self.cycle += 1
        return self.blocks


# decision-feedback engine

def rotate(value, quarter_turns):
    """Multiply (I, Q) by j^quarter_turns."""
    real, imag = value
    turns = quarter_turns % 4
    if turns == 0:
        return real, imag
    if turns == 1:
        return -imag, real
    if turns == 2:
        return -real, -imag
    return imag, -real


def slice_axis(value, mod, scale):
    if mod == MOD_QPSK:
        return scale if value >= 0 else -scale
    if value < -2 * scale:
        return -3 * scale
    if value < 0:
        return -scale
    if value < 2 * scale:
        return scale
    return 3 * scale


def engine(samples, mod, config, taps, word_bits=WORD_BITS):
    """Decide the 448 data symbols of one equalized window.

    samples is (I, Q) of window positions 0..511. Returns the soft symbols
    and the decisions, each as a list of (I, Q).
    """
    scale = config.slicer_scale(mod)
    bpsk = mod == MOD_BPSK
    guard = [rotate((config.scale_bpsk, 0), code) for code in config.guard_codes()]
    tap_values = [(int(taps[0][i]), int(taps[1][i])) for i in range(TAP_COUNT)]
    if bpsk:
        guard = [rotate(g, -(56 + n - 64)) for n, g in enumerate(guard)]
        tap_values = [rotate(b, -(i + 1)) for i, b in enumerate(tap_values)]
    history = list(guard)
    soft = []
    decisions = []
    shift = word_bits - SOFT_BITS
    for t in range(DATA_SYMBOLS):
        y = (int(samples[0][FIRST_DATA_POSITION + t]), int(samples[1][FIRST_DATA_POSITION + t]))
        if bpsk:
            y = rotate(y, -t)
        z_i, z_q = y
        for i in range(1, TAP_COUNT + 1):
            product = complex_product(tap_values[i - 1], history[-i])
            z_i -= round_shift(product[0], 10)
            z_q -= round_shift(product[1], 10)
        limit = 1 << (SUM_BITS - 1)
        assert -limit <= z_i < limit and -limit <= z_q < limit
        if bpsk:
            decision = (scale if z_i >= 0 else -scale, 0)
        else:
            decision = (slice_axis(z_i, mod, scale), slice_axis(z_q, mod, scale))
        history.append(decision)
        decisions.append(decision)
        soft.append((int(sat(z_i >> shift, SOFT_BITS)), int(sat(z_q >> shift, SOFT_BITS))))
    return soft, decisions


# whole chain

@dataclass
class Symbol:
    packet: int
    first: int
    last: int
    mod: int
    i: int
    q: int

    def word(self):
        return ((self.i & 0xFF) | (self.q & 0xFF) << 8 | self.mod << 16
                | self.last << 18 | self.first << 19 | self.packet << 20)


def equalize_block(block, config, coefficients, word_bits=WORD_BITS):
    """Run one block through the transforms and keep each unit's output."""
    pairs = (np.array(block.samples_i, dtype=np.int64), np.array(block.samples_q, dtype=np.int64))
    bins = forward_transform(pairs, config.fft_scale, word_bits)
    products = coefficient_multiply(bins, (coefficients.ff_i, coefficients.ff_q), word_bits)
    samples = inverse_transform(products, config.ifft_scale, word_bits)
    block.stages = {"input": pairs, "fft": bins, "mult": products, "ifft": samples}
    return samples


def run_chain(cycles, config, coefficients, accept=None, word_bits=WORD_BITS):
    """Play per-cycle stimulus and return the two lanes, the flags and the blocks."""
    stage = InputStage(word_bits)
    blocks = stage.run(cycles, accept)
    lanes = ([], [])
    taps = (coefficients.taps_i, coefficients.taps_q)
    for n, block in enumerate(blocks):
        samples = equalize_block(block, config, coefficients, word_bits)
        block.soft, block.decisions = engine(samples, block.mod, config, taps, word_bits)
        for t, (i, q) in enumerate(block.soft):
            lanes[n % 2].append(Symbol(int(block.packet and t == 0), int(t == 0),
                                       int(t == DATA_SYMBOLS - 1), block.mod, i, q))
    return lanes, stage.flags, blocks


# case files

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def load_case(folder):
    config = Config.from_ring_word(read_hex(folder / "ring.hex")[0])
    coefficients = Coefficients.from_beats(read_hex(folder / "coef.hex"))
    cycles = [Cycle.from_word(word) for word in read_hex(folder / "stim.hex")]
    return config, coefficients, cycles


def stream_words(block, name, word_bits=WORD_BITS):
    """A unit's output in advance order, {high, low} with each sample {Q, I}."""
    values_i, values_q = block.stages[name]
    if name in ("fft", "mult"):
        low, high = BITREV8, BITREV8 + 256
    else:
        low, high = np.arange(0, 512, 2), np.arange(1, 512, 2)
    mask = (1 << word_bits) - 1
    words = []
    for a, b in zip(low, high):
        words.append((int(values_i[a]) & mask
                      | (int(values_q[a]) & mask) << word_bits
                      | (int(values_i[b]) & mask) << 2 * word_bits
                      | (int(values_q[b]) & mask) << 3 * word_bits))
    return words


def check_case(folder, dump=None):
    """Rerun a case from its files, compare with its expected files and dump the units."""
    config, coefficients, cycles = load_case(folder)
    lanes, flags, blocks = run_chain(cycles, config, coefficients)
    counts = read_hex(folder / "counts.hex")
    problems = []
    for n in (0, 1):
        expected = read_hex(folder / f"lane{n}.hex")
        got = [symbol.word() for symbol in lanes[n]]
        if got != expected or counts[n] != len(expected):
            problems.append(f"lane {n} differs")
    if counts[2] != flags.status():
        problems.append("status differs")
    if dump is not None:
        dump.mkdir(parents=True, exist_ok=True)
        digits = (4 * WORD_BITS + 3) // 4
        for name in ("input", "fft", "mult", "ifft"):
            words = [word for block in blocks for word in stream_words(block, name)]
            (dump / f"{name}.hex").write_text("".join(f"{word:0{digits}X}\n" for word in words))
    return problems


def main():
    import argparse
    import pathlib

    parser = argparse.ArgumentParser(description="Rerun testbench cases through the model.")
    parser.add_argument("cases", nargs="+", type=pathlib.Path)
    parser.add_argument("--dump", type=pathlib.Path,
                        help="write each unit's output of the valid blocks under DUMP/<case>/")
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.cases:
        dump = arguments.dump / folder.name if arguments.dump else None
        problems = check_case(folder, dump)
        failed += bool(problems)
        print(f"{folder.name}: {', '.join(problems) if problems else 'matches'}")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())

#!/usr/bin/env python3
"""Build the testbench cases in tests/cases from the reference model."""

import argparse
import math
import os
import pathlib
import sys

# one BLAS thread keeps the float design, and so the rounded coefficients, repeatable
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import karoo_fde_model as model  # noqa: E402

LEAD_CYCLES = 16
TAIL_CYCLES = 2048
PACKET_GAP = 2048
STRAGGLER_DELAY = 330
GUARD_CHIPS = 64
BLOCK_CHIPS = 512
WINDOW_OFFSET = 32
INPUT_RMS = 7.0
CHIP_RATE_SHARE = 1.76 / 1.8

# equalized amplitude of a unit symbol, 3/16 of full scale (96 at 10 bits)
GAIN = 3 << (model.WORD_BITS - 5)
COEF_PEAK = 1900


# guard

def golay_pair():
    """Ga64 and Gb64 by the Golay pair recursion, delays 2, 1, 4, 8, 16, 32."""
    a = np.zeros(64, dtype=int)
    b = np.zeros(64, dtype=int)
    a[0] = b[0] = 1
    for delay, weight in zip((2, 1, 4, 8, 16, 32), (1, 1, -1, -1, 1, -1)):
        shifted = np.roll(b, delay)
        a, b = weight * a + shifted, weight * a - shifted
    return a[::-1].copy(), b[::-1].copy()


GOLAY = golay_pair()[0]
GUARD = GOLAY * (1j ** np.arange(GUARD_CHIPS))


def guard_field():
    codes = [(c + (0 if GOLAY[c] > 0 else 2)) % 4 for c in range(56, 64)]
    return sum(code << (2 * n) for n, code in enumerate(codes))


# transmitter and channel

def data_symbols(rng, mod, count=model.DATA_SYMBOLS):
    if mod == model.MOD_BPSK:
        return (2 * rng.integers(0, 2, count) - 1) * (1j ** np.arange(count))
    if mod == model.MOD_QPSK:
        return ((2 * rng.integers(0, 2, count) - 1) + 1j * (2 * rng.integers(0, 2, count) - 1)) / math.sqrt(2)
    levels = np.array([-3, -1, 1, 3])
    return (levels[rng.integers(0, 4, count)] + 1j * levels[rng.integers(0, 4, count)]) / math.sqrt(10)


def expected_decisions(symbols, mod, config):
    scale = config.slicer_scale(mod)
    if mod == model.MOD_BPSK:
        derotated = symbols * ((-1j) ** np.arange(len(symbols)))
        return [(scale * int(np.sign(v.real)), 0) for v in derotated]
    unit = math.sqrt(2) if mod == model.MOD_QPSK else math.sqrt(10)
    return [(scale * int(round(v.real * unit)), scale * int(round(v.imag * unit))) for v in symbols]


class Channel:
    """Multipath taps by delay in chips, negative for precursors."""

    def __init__(self, taps, snr_db):
        self.taps = taps
        power = sum(abs(g) ** 2 for g in taps.values())
        self.noise = power / 10 ** (snr_db / 10)
        self.agc = INPUT_RMS / math.sqrt((power + self.noise) / 2)

    def receive(self, rng, chips):
        received = np.zeros(len(chips), dtype=complex)
        for delay, gain in self.taps.items():
            if delay >= 0:
                received[delay:] += gain * chips[:len(chips) - delay]
            else:
                received[:delay] += gain * chips[-delay:]
        noise = rng.normal(size=(2, len(chips))) * math.sqrt(self.noise / 2)
        received += noise[0] + 1j * noise[1]
        scaled = received * self.agc
        i = np.clip(np.floor(scaled.real + 0.5), -32, 31).astype(int)
        q = np.clip(np.floor(scaled.imag + 0.5), -32, 31).astype(int)
        return i, q

    def response(self):
        """Channel in transform-word units per unit symbol, 512 bins."""
        taps = np.zeros(BLOCK_CHIPS, dtype=complex)
        for delay, gain in self.taps.items():
            taps[delay % BLOCK_CHIPS] += gain
        return np.fft.fft(taps) * self.agc * (1 << (model.WORD_BITS - model.INPUT_BITS))


class Packet:
    def __init__(self, rng, channel, mods):
        self.mods = list(mods)
        self.symbols = [data_symbols(rng, mod) for mod in self.mods]
        chips = []
        for symbols in self.symbols:
            chips += list(GUARD) + list(symbols)
        chips += list(GUARD)
        self.i, self.q = channel.receive(rng, np.array(chips))

    def pair(self, index):
        n = WINDOW_OFFSET + 2 * index
        return self.i[n], self.q[n], self.i[n + 1], self.q[n + 1]


# equalizer settings

def schedule(halvings, order):
    return sum(1 << bit for bit in order[:halvings])


ALTERNATE = (0, 2, 4, 6, 8, 1, 3, 5, 7)


def design(channel, forward_halvings=6, forward_order=ALTERNATE, inverse_order=ALTERNATE):
    """MMSE feedforward coefficients with eight feedback taps, and the ring settings."""
    response = channel.response()
    word = 1 << (model.WORD_BITS - model.INPUT_BITS)
    noise = (channel.noise * channel.agc ** 2 + 2 / 12) * word ** 2
    weight = noise / (np.abs(response) ** 2 + noise)
    bins = np.arange(BLOCK_CHIPS)
    basis = np.exp(-2j * np.pi * np.outer(bins, np.arange(1, model.TAP_COUNT + 1)) / BLOCK_CHIPS)
    root = np.sqrt(weight)
    feedback = np.linalg.lstsq(root[:, None] * basis, -root, rcond=None)[0]
    target = 1 + basis @ feedback
    forward = np.conj(response) * target / (np.abs(response) ** 2 + noise)
    forward /= np.mean(forward * response).real

    # the chain gain is 512 / 2^halvings, and we want GAIN per unit symbol
    peak = max(np.abs(forward.real).max(), np.abs(forward.imag).max())
    halvings = int(math.floor(math.log2(COEF_PEAK / (2 * GAIN * peak))))
    coef = GAIN * forward * 2 ** (halvings + 1)
    coef_i = np.floor(coef.real + 0.5).astype(int)
    coef_q = np.floor(coef.imag + 0.5).astype(int)
    equalized = np.fft.ifft((coef_i + 1j * coef_q) * response) * BLOCK_CHIPS / 2 ** halvings / 1024
    taps = 1024 * equalized[1:model.TAP_COUNT + 1] / GAIN
    taps_i = np.floor(taps.real + 0.5).astype(int)
    taps_q = np.floor(taps.imag + 0.5).astype(int)
    assert max(np.abs(coef_i).max(), np.abs(coef_q).max()) < 2048
    assert max(np.abs(taps_i).max(), np.abs(taps_q).max()) < 2048

    config = model.Config(
        fft_scale=schedule(forward_halvings, forward_order),
        ifft_scale=schedule(halvings - forward_halvings, inverse_order),
        scale_bpsk=GAIN,
        # Rounded down to an odd value, so that the engines' scale-times-tap
        # products also exercise their lowest bit.
        scale_qpsk=int(GAIN / math.sqrt(2)) | 1,
        scale_qam16=int(round(GAIN / math.sqrt(10))),
        guard=guard_field(),
    )
    return config, model.Coefficients(coef_i, coef_q, taps_i, taps_q)


# stimulus

class Stimulus:
    def __init__(self, rng, junk=False):
        self.rng = rng
        self.junk = junk
        self.cycles = []

    def idle(self, count):
        for _ in range(count):
            if self.junk:
                values = self.rng.integers(0, 64, 4)
                self.cycles.append(model.Cycle(mod=int(self.rng.integers(0, 4)), i0=values[0],
                                               q0=values[1], i1=values[2], q1=values[3]))
            else:
                self.cycles.append(model.Cycle())

    def pair(self, samples, block=0, last=0, mod=0):
        if self.junk and not block:
            mod = int(self.rng.integers(0, 4))
            last = int(self.rng.integers(0, 2))
        i0, q0, i1, q1 = (int(v) for v in samples)
        self.cycles.append(model.Cycle(1, block, last, mod, i0, q0, i1, q1))

    def send(self, packet, strobes=None, pairs=None, last=True, rate=1.0, pauses=None):
        """Send a packet's pairs from its first strobe.

        strobes maps a pair index to the block whose strobe it carries, by
        default pair 256*b for block b. pauses maps a pair index to idle
        cycles put before it.
        """
        blocks = len(packet.mods)
        if strobes is None:
            strobes = {256 * b: b for b in range(blocks)}
        if pairs is None:
            pairs = 256 * blocks
        pauses = pauses or {}
        for index in range(pairs):
            self.idle(pauses.get(index, 0))
            while rate < 1.0 and self.rng.random() > rate:
                self.idle(1)
            if index in strobes:
                b = strobes[index]
                self.pair(packet.pair(index), 1, int(last and b == blocks - 1), packet.mods[b])
            else:
                self.pair(packet.pair(index))


# cases

SHORT_CHANNEL = {-1: 0.15 * np.exp(1.4j), 0: 1.0, 1: 0.35 * np.exp(0.9j), 3: 0.2 * np.exp(-2.0j), 7: 0.1}


def minimum_phase(*factors):
    taps = np.array([1.0 + 0j])
    for factor in factors:
        taps = np.convolve(taps, factor)
    return {delay: gain for delay, gain in enumerate(taps) if abs(gain) > 1e-9}


# tap 1 of about 1.2 and feedback taps in every rotation class
STRONG_TAP_CHANNEL = minimum_phase([1, 0.85 * np.exp(0.6j)], [1, 0.5 * np.exp(-0.3j)],
                                   [1, 0, 0.3 * np.exp(-1.1j)], [1, 0, 0, 0, 0, -0.25j])
DISPERSIVE_CHANNEL = {-30: 0.12 * np.exp(0.3j), -17: 0.25j, -6: 0.3 * np.exp(2.0j), 0: 1.0,
                      4: 0.45 * np.exp(-0.5j), 13: 0.3j, 22: -0.2, 31: 0.15 * np.exp(1.0j)}


class Case:
    def __init__(self, name, seed, channel, snr_db=30.0, junk=False, status=0, **schedules):
        self.name = name
        self.status = status
        self.rng = np.random.default_rng(seed)
        self.channel = Channel(channel, snr_db)
        self.schedules = schedules
        self.stimulus = Stimulus(self.rng, junk)
        self.stimulus.idle(LEAD_CYCLES)
        self.checked = []

    def packet(self, mods, checked=None):
        packet = Packet(self.rng, self.channel, mods)
        for b, symbols in enumerate(packet.symbols):
            ok = checked is None or b in checked
            self.checked.append((packet.mods[b], symbols) if ok else None)
        return packet


def case_workload():
    case = Case("workload", 101, SHORT_CHANNEL)
    for n, mods in enumerate(([0, 1, 2, 3, 1, 2, 0], [2, 1, 0, 2, 3, 1])):
        if n:
            case.stimulus.idle(PACKET_GAP)
        case.stimulus.send(case.packet(mods))
    return case


def case_gaps():
    case = Case("gaps", 102, SHORT_CHANNEL, junk=True, inverse_order=(8, 6, 4, 2, 0, 7, 5, 3, 1))
    packet = case.packet([1, 2, 0, 2, 1, 3])
    case.stimulus.send(packet, rate=CHIP_RATE_SHARE, pauses={300: 40, 700: 100, 1024: 64})
    case.stimulus.idle(PACKET_GAP)
    packet = case.packet([0, 2, 1, 2, 1])
    case.stimulus.send(packet, rate=CHIP_RATE_SHARE, pauses={511: 90, 900: 25})
    return case


def case_misaligned():
    case = Case("misaligned", 103, SHORT_CHANNEL, status=0b0001)
    # block 1 strobe five pairs late, block 2 strobe six pairs early
    packet = case.packet([1, 2, 0, 1], checked={0, 3})
    case.stimulus.send(packet, strobes={0: 0, 261: 1, 506: 2, 768: 3})
    case.stimulus.idle(PACKET_GAP)
    # last strobe one pair late, with the extra pair sent after the block
    packet = case.packet([2, 0, 0])
    case.stimulus.send(packet, strobes={0: 0, 256: 1, 513: 2}, pairs=769)
    case.stimulus.idle(PACKET_GAP)
    case.stimulus.send(case.packet([2]))
    return case


def case_timeout_inside():
    case = Case("timeout_inside", 104, SHORT_CHANNEL, status=0b0010)
    packet = case.packet([1, 2, 0], checked={0, 1})
    case.stimulus.send(packet, pairs=513, last=False, pauses={400: 100})
    case.stimulus.idle(PACKET_GAP)
    case.stimulus.send(case.packet([2, 1]))
    return case


def case_timeout_boundary():
    case = Case("timeout_boundary", 105, SHORT_CHANNEL, status=0b1010)
    packet = case.packet([2, 1, 0])
    case.stimulus.send(packet, last=False, pauses={256: 90})
    # a late block arrives during the flush and is dropped
    case.stimulus.idle(STRAGGLER_DELAY)
    straggler = Packet(case.rng, case.channel, [1])
    case.stimulus.send(straggler)
    case.stimulus.idle(PACKET_GAP)
    case.stimulus.send(case.packet([1, 2]))
    return case


def case_odd_packets():
    case = Case("odd_packets", 106, SHORT_CHANNEL, forward_halvings=5,
                inverse_order=(1, 3, 5, 7, 0, 2, 4, 6, 8))
    for n, mods in enumerate(([1, 1, 2], [0], [3, 1])):
        if n:
            case.stimulus.idle(PACKET_GAP)
        case.stimulus.send(case.packet(mods))
    return case


def case_bpsk_guard():
    case = Case("bpsk_guard", 107, STRONG_TAP_CHANNEL, snr_db=32.0, forward_halvings=5,
                forward_order=(1, 3, 5, 7, 0, 2, 4, 6, 8))
    case.stimulus.send(case.packet([0, 0, 1, 0, 2, 0]))
    return case


def case_dispersive():
    # five forward halvings and late inverse ones, because at 10 bits the truncation noise of
    # six early halvings takes most of this channel's decision margin
    case = Case("dispersive", 108, DISPERSIVE_CHANNEL, snr_db=32.0, forward_halvings=5,
                forward_order=(0, 1, 2, 3, 4, 5, 6, 7, 8), inverse_order=(8, 6, 4, 2, 0, 7, 5, 3, 1))
    case.stimulus.send(case.packet([2, 1, 2, 0, 3, 2]))
    return case


CASES = (case_workload, case_gaps, case_misaligned, case_timeout_inside, case_timeout_boundary,
         case_odd_packets, case_bpsk_guard, case_dispersive)


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}X}\n" for value in values))


def build(case_function, out):
    case = case_function()
    case.stimulus.idle(TAIL_CYCLES)
    config, coefficients = design(case.channel, **case.schedules)
    lanes, flags, blocks = model.run_chain(case.stimulus.cycles, config, coefficients)

    assert len(blocks) == len(case.checked), case.name
    assert flags.status() == case.status, case.name
    errors = 0
    for block, check in zip(blocks, case.checked):
        if check is None:
            continue
        mod, symbols = check
        assert block.mod == mod
        expected = expected_decisions(symbols, mod, config)
        errors += sum(d != e for d, e in zip(block.decisions, expected))
    assert errors == 0, f"{case.name}: {errors} wrong decisions"

    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "ring.hex", [config.ring_word()], 16)
    write_lines(folder / "coef.hex", coefficients.beats(), 12)
    write_lines(folder / "stim.hex", [c.word() for c in case.stimulus.cycles], 8)
    write_lines(folder / "lane0.hex", [s.word() for s in lanes[0]], 6)
    write_lines(folder / "lane1.hex", [s.word() for s in lanes[1]], 6)
    write_lines(folder / "counts.hex", [len(lanes[0]), len(lanes[1]), flags.status()], 8)
    return case, config, lanes, flags, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    for case_function in CASES:
        case, config, lanes, flags, blocks = build(case_function, arguments.out)
        if arguments.verbose:
            soft = [max(abs(s.i), abs(s.q)) for lane in lanes for s in lane]
            print(f"{case.name}: {len(case.stimulus.cycles)} cycles, blocks {len(blocks)}, "
                  f"lanes {len(lanes[0])}/{len(lanes[1])}, status {flags.status():X}, "
                  f"ring {config.ring_word():016X}, soft peak {max(soft)}")


if __name__ == "__main__":
    main()

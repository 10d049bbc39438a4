"""Sanity tests of the reference model (pytest, or plain python3)."""

import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import karoo_fde_model as model  # noqa: E402
import make_cases  # noqa: E402

SHIFT = model.WORD_BITS - model.INPUT_BITS
FULL_SCALE = 1 << (model.WORD_BITS - 1)


def random_block(seed, rms=8.0):
    rng = np.random.default_rng(seed)
    raw = np.clip(np.round(rng.normal(0, rms, (2, 512))), -32, 31).astype(np.int64)
    return raw[0] << SHIFT, raw[1] << SHIFT


def test_forward_matches_numpy():
    for seed in range(8):
        x = random_block(seed, rms=12.0)
        bins = model.forward_transform(x, 0x1FF)
        reference = np.fft.fft(x[0] + 1j * x[1]) / 512
        assert np.abs(bins[0] - reference.real).max() < 4
        assert np.abs(bins[1] - reference.imag).max() < 4


def test_inverse_matches_numpy():
    rng = np.random.default_rng(11)
    for _ in range(8):
        y = rng.integers(-600, 600, (2, 512)) * FULL_SCALE // 1024
        samples = model.inverse_transform((y[0], y[1]), 0x1FF)
        reference = np.fft.ifft(y[0] + 1j * y[1])
        assert np.abs(samples[0] - reference.real).max() < 4
        assert np.abs(samples[1] - reference.imag).max() < 4


def test_round_trip():
    # floor halvings bias every bin alike, which lands on window position 0
    # their error is a count of word LSBs, so the bound does not shrink with the word
    errors = []
    for seed in range(16):
        x = random_block(seed)
        samples = model.inverse_transform(model.forward_transform(x, 0x155), 0xAA)
        for c in (0, 1):
            error = samples[c] - x[c]
            assert np.abs(error).max() < 32
            errors.append(error[1:])
    assert np.sqrt(np.mean(np.concatenate(errors) ** 2)) < 4


def test_unit_coefficients_pass_bins():
    x = random_block(3)
    bins = model.forward_transform(x, 0x155)
    unit = (np.full(512, 1024), np.zeros(512, dtype=np.int64))
    product = model.coefficient_multiply(bins, unit)
    assert all(np.array_equal(product[c], bins[c]) for c in (0, 1))


def test_twiddle_table():
    assert model.twiddle(0, 512) == (256, 0)
    real, imag = model.twiddle(np.array([128, 64]), 512)
    assert list(real) == [0, 181] and list(imag) == [-256, -181]
    real, imag = model.twiddle(np.array([128]), 512, inverse=True)
    assert list(imag) == [256]


def postcursor_window(rng, mod, config, taps, gain, noise=1.0):
    """Equalized window with postcursor ISI from the guard and the data."""
    guard = make_cases.GUARD
    symbols = make_cases.data_symbols(rng, mod)
    chips = np.concatenate([guard, symbols, guard])
    response = np.concatenate([[1.0], taps])
    received = np.convolve(chips, response)[:len(chips)] * gain
    noise_parts = rng.normal(0, noise, (2, len(chips)))
    received += noise_parts[0] + 1j * noise_parts[1]
    window = received[32:544]
    i = np.floor(window.real + 0.5).astype(np.int64)
    q = np.floor(window.imag + 0.5).astype(np.int64)
    return (i, q), symbols


def test_engine_cancels_postcursor():
    taps = np.array([0.9 * np.exp(0.5j), 0.4j, -0.3, 0.2 * np.exp(-2j), 0.1, -0.1j, 0.05, 0.05])
    config = model.Config(scale_bpsk=192, scale_qpsk=136, scale_qam16=61,
                          guard=make_cases.guard_field())
    tap_words = (np.round(taps.real * 1024).astype(int), np.round(taps.imag * 1024).astype(int))
    rng = np.random.default_rng(5)
    for mod in (0, 1, 2, 3):
        window, symbols = postcursor_window(rng, mod, config, taps, 192)
        soft, decisions = model.engine(window, mod, config, tap_words)
        expected = make_cases.expected_decisions(symbols, mod, config)
        assert decisions == expected, f"modulation {mod}"
        assert max(max(abs(s[0]), abs(s[1])) for s in soft) < 64


def test_engine_needs_rotated_taps():
    # taps that the engine's pi/2-BPSK rotation would undo must fail
    taps = np.array([1.2 * np.exp(0.3j), 0.3, 0, 0, 0, 0.3, 0, 0])
    config = model.Config(scale_bpsk=192, guard=make_cases.guard_field())
    rng = np.random.default_rng(6)
    window, symbols = postcursor_window(rng, 0, config, taps, 192)
    expected = make_cases.expected_decisions(symbols, 0, config)
    words = (np.round(taps.real * 1024).astype(int), np.round(taps.imag * 1024).astype(int))
    assert model.engine(window, 0, config, words)[1] == expected
    unrotated = taps * (1j ** np.arange(1, 9))
    words = (np.round(unrotated.real * 1024).astype(int), np.round(unrotated.imag * 1024).astype(int))
    wrong = model.engine(window, 0, config, words)[1]
    assert sum(d != e for d, e in zip(wrong, expected)) > 20


def test_golay_pair():
    a, b = make_cases.golay_pair()
    assert set(a) == set(b) == {-1, 1}
    correlation = np.correlate(a, a, "full") + np.correlate(b, b, "full")
    assert correlation[63] == 128 and np.count_nonzero(correlation) == 1


def test_beats_and_ring_word():
    rng = np.random.default_rng(9)
    coefficients = model.Coefficients(rng.integers(-2048, 2048, 512), rng.integers(-2048, 2048, 512),
                                      rng.integers(-2048, 2048, 8), rng.integers(-2048, 2048, 8))
    beats = coefficients.beats()
    assert len(beats) == model.LOAD_BEATS and max(beats) < 1 << 48
    back = model.Coefficients.from_beats(beats)
    for name in ("ff_i", "ff_q", "taps_i", "taps_q"):
        assert np.array_equal(getattr(back, name), getattr(coefficients, name))
    assert model.Config().ring_word() == 0x155 | 0x155 << 9 | 128 << 18 | 91 << 26 | 40 << 34
    config = model.Config(0x1A5, 0x0F3, 200, 141, 63, 0xBEEF)
    assert model.Config.from_ring_word(config.ring_word()) == config


def strobe(mod=0, last=0):
    return model.Cycle(valid=1, block=1, last=last, mod=mod)


def pairs(count):
    return [model.Cycle(valid=1, i0=1) for _ in range(count)]


def idle(count):
    return [model.Cycle() for _ in range(count)]


def test_input_normal_and_flush():
    cycles = [strobe(1)] + pairs(255) + [strobe(2, last=1)] + pairs(255) + [strobe(0)] + pairs(10)
    stage = model.InputStage()
    blocks = stage.run(cycles + idle(800) + [strobe(1)])
    assert [(b.packet, b.mod) for b in blocks] == [(True, 1), (False, 2), (True, 1)]
    assert stage.flags.status() == 0b1000


def test_input_misaligned_and_late_last():
    cycles = [strobe(1)] + pairs(255) + pairs(1) + [strobe(2, last=1)] + pairs(254) + pairs(3)
    stage = model.InputStage()
    blocks = stage.run(cycles + idle(900))
    assert [b.mod for b in blocks] == [1, 1]
    assert stage.flags.status() == 0b0001
    assert stage.state == model.InputStage.IDLE


def test_input_timeouts():
    stage = model.InputStage()
    blocks = stage.run([strobe(1)] + pairs(255) + [strobe(2)] + idle(500))
    assert len(blocks) == 2 and blocks[1].completed == 255
    assert stage.flags.status() == 0b0010
    stage = model.InputStage()
    blocks = stage.run([strobe(1)] + pairs(255) + idle(100) + pairs(256) + idle(200))
    assert len(blocks) == 2 and blocks[1].completed == 0
    assert stage.flags.status() == 0b0011


def test_input_drops_without_coefficients():
    cycles = [strobe(1)] + pairs(255) + [strobe(2, last=1)] + pairs(255)
    accept = [False] + [True] * (len(cycles) - 1)
    stage = model.InputStage()
    blocks = stage.run(cycles, accept)
    assert len(blocks) == 1 and blocks[0].mod == 2
    assert stage.flags.status() == 0b1000


def test_committed_cases_replay():
    root = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    folders = [folder for folder in sorted(root.iterdir()) if (folder / "ring.hex").exists()]
    assert len(folders) == len(make_cases.CASES)
    for folder in folders:
        assert model.check_case(folder) == [], folder.name


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

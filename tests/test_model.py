# Reference model checks

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))

import cases  # noqa: E402
import dlsync_model as model  # noqa: E402
from dlsync_signal import Path, Received, antenna_gains, preamble_chips  # noqa: E402


def small_stream(positions, win_log2=5, frames_log2=0, thresh=12, noise=0.0, length=160, seed=11):
    """Run the model on one frame per path position and return its evaluations."""
    win_start = 40
    ops = []
    taps_i, taps_q, chips = preamble_chips(cases.PREAMBLE_SEEDS[0])
    for half, word in enumerate(model.preamble_words(taps_i, taps_q)):
        for lane in range(8):
            ops.append(model.HostOp(0, model.OP_WRITE, model.ADDR_PREAMBLE + 8 * half + lane,
                                    (word >> (32 * lane)) & 0xFFFFFFFF))
    for addr, value in ((model.ADDR_INPUT, 11), (model.ADDR_WINDOW, win_start | (win_log2 << 16)),
                        (model.ADDR_SEARCH, frames_log2 | (4 << 8) | (thresh << 16)),
                        (model.ADDR_DELAY, 100), (model.ADDR_CTRL, 1)):
        ops.append(model.HostOp(0, model.OP_WRITE, addr, value))
    preroll = (len(ops) + 1) * model.CYCLES_PER_OP + 2 * model.MARGIN
    total = preroll + length * len(positions) + 64
    received = Received(total)
    rng = np.random.default_rng(seed)
    gains = antenna_gains(np.random.default_rng(seed + 1))
    for index, position in enumerate(positions):
        anchor = preroll + index * length + win_start
        low = 0 if index == 0 else anchor - 132
        high = total if index == len(positions) - 1 else anchor + length - 132
        received.add_chips(rng, low, high, anchor, [Path(position, 1.0, gains)], chips)
    if noise:
        received.add_noise(rng, 0, total, noise)
    words = received.words(cases.SIGNAL_STD / 0.9)
    samples = [(1, int(cycle >= preroll and (cycle - preroll) % length == 0 and cycle < total - 64), word)
               for cycle, word in enumerate(words)]
    result = model.simulate(samples, ops)
    return result


# Rounding and correlation

def test_rounding_figures():
    assert model.round_component(1023, 11) == 0
    assert model.round_component(1024, 11) == 1
    assert model.round_component(-1024, 11) == 0
    assert model.round_component(-1025, 11) == -1
    assert model.round_component(-3073, 11) == -2
    assert model.round_component(32767, 11) == 1
    assert model.round_component(-32768, 15) == -1
    assert model.round_component(5, 0) == 1
    assert model.round_component(-5, 0) == -2


def test_correlator_against_direct_sum():
    rng = np.random.default_rng(3)
    taps_i = rng.integers(-8, 8, model.TAPS)
    taps_q = rng.integers(-8, 8, model.TAPS)
    samples_i = rng.integers(-2, 2, (300, 4))
    samples_q = rng.integers(-2, 2, (300, 4))
    correlator = model.Correlator()
    correlator.load_taps(taps_i, taps_q)
    for n in range(300):
        corr_i, corr_q = correlator.push(list(samples_i[n]), list(samples_q[n]))
        for antenna in range(4):
            expected = 0
            for k in range(model.TAPS):
                if n - 2 * k >= 0:
                    x = complex(samples_i[n - 2 * k, antenna], samples_q[n - 2 * k, antenna])
                    expected += x * complex(taps_i[k], -taps_q[k])
            assert (corr_i[antenna], corr_q[antenna]) == (int(expected.real), int(expected.imag))


def test_energy_full_scale_fits_widths():
    correlator = model.Correlator()
    correlator.load_taps(np.full(model.TAPS, -8), np.full(model.TAPS, -8))
    window = model.EnergyWindow()
    for _ in range(2 * model.TAPS + 16):
        corr_i, corr_q = correlator.push([-2] * 4, [-2] * 4)
        energy, windowed = window.push(corr_i, corr_q)
    assert list(corr_i) == [2048] * 4 and list(corr_q) == [0] * 4
    assert energy == 4 * 2048 ** 2 and windowed == 16 * energy
    assert energy < 1 << 26 and windowed < 1 << 30


def test_energy_window_sums_sixteen():
    rng = np.random.default_rng(4)
    window = model.EnergyWindow()
    energies = []
    for _ in range(100):
        corr_i = rng.integers(-2048, 2049, 4)
        corr_q = rng.integers(-2048, 2049, 4)
        energy, windowed = window.push(corr_i, corr_q)
        energies.append(int(np.sum(corr_i ** 2 + corr_q ** 2)))
        assert energy == energies[-1]
        assert windowed == sum(energies[-16:])


# Accumulation

def test_accumulation_saturates():
    accumulator = model.Accumulator()
    for frame in range(8):
        value = accumulator.accumulate(5, (1 << 30) - 1, frame == 0)
    assert value == (1 << 32) - 1
    assert accumulator.accumulate(5, 7, True) == 7


# DR-1: timing and fraction from the first difference

def test_dr1_hand_figures():
    # energies 0.12, 0.72, 0.42 and 0.02 around a path at 1000.3, in hundredths
    step = model.fraction_step(12, 72, 42)
    assert step == 11
    assert model.fraction_step(42, 72, 12) == -11
    assert model.fraction_step(72, 72, 72) == 0
    assert model.fraction_step(80, 72, 10) == -32


def test_dr1_fractions_rise_through_the_chain():
    positions = [20.0, 20.25, 20.5, 20.75, 21.0]
    result = small_stream(positions)
    timings = [evaluation['t64'] for evaluation in result.evaluations]
    print('t64 for paths at %s: %s' % (positions, timings))
    assert len(timings) == len(positions)
    assert all(later > earlier for earlier, later in zip(timings, timings[1:]))
    assert timings[0] >> 6 in (19, 20) and timings[-1] >> 6 in (20, 21)


# DR-13: interpolator saturation

def test_dr13_saturation():
    taps = cases.lagrange_taps(32)
    assert taps == (-32, 288, 288, -32)
    history = (-32768, 32767, 32767, -32768)
    assert (sum(h * x for h, x in zip(taps, history)) + 256) >> 9 == 40959
    assert model.interpolate(history, taps) == 32767
    assert model.interpolate(tuple(-1 - x for x in history), taps) == -32768


def test_coefficients_fit_their_fields():
    for phase in range(64):
        taps = cases.lagrange_taps(phase)
        assert sum(taps) == 512
        word_a, word_b = model.coefficient_words(taps)
        assert model.coefficients_from_words(word_a, word_b) == taps


# Second-review cases

def test_case1_track_scaled_by_search_frames():
    # one frame: peak 5,000 over a mean of 1,000 per position, N = 128, four search frames
    win_log2, frames_log2, thresh = 7, 2, 48
    peak, mean = 5000, 1000
    held = (mean << win_log2) << frames_log2
    assert model.lock_test(peak << frames_log2, held, win_log2, 0, thresh)
    assert model.lock_test(peak, held, win_log2, frames_log2, thresh)
    assert not model.lock_test(peak, held, win_log2, 0, thresh)


def case3_energies(size=4096):
    powers = np.zeros(size + 16)
    for position in (1000, 1004, 1008, 1012):
        powers[position] = 80
    powers[300] = 100
    powers[3000] = 100
    windowed = [int(sum(powers[max(d - 15, 0):d + 1])) for d in range(size)]
    return [0] + windowed


def test_case3_group_beats_lone_echo():
    found = model.evaluate_window(case3_energies())
    assert found['peak'] == 1012
    assert found['t64'] == 64 * 1000
    naive = model.evaluate_window(case3_energies(), frozenset(['global_d_peak']))
    assert naive['t64'] >> 6 == 300


def test_case5_void_restarts_accumulation():
    case, samples, ops, result = cases.build('void')
    end_guard = case.cycle(7, case.config['win_start'] + (1 << case.config['win_log2']) - 1)
    first = result.strobes[0]
    assert first[0] == end_guard
    assert (first[1] >> 12) == 90 and first[2] == 1
    assert first[1] & 63 == 0
    assert len(result.events['void']) == 4


def test_case6_minus1_is_accumulated():
    per_frame = [10, 30, 100] + [110] * 14 + [80, 0, 0]
    accumulator = model.Accumulator()
    for frame in range(4):
        energies = [accumulator.accumulate(d, value, frame == 0) for d, value in enumerate(per_frame, -1)]
    assert energies[0] == 40
    found = model.evaluate_window(energies)
    assert (found['entry'], found['left'], found['centre'], found['right']) == (1, 80, 280, 40)
    assert found['t64'] == 61
    naive = list(energies)
    naive[0] = per_frame[0]
    assert model.evaluate_window(naive)['t64'] == 59


# Generated cases

@pytest.mark.parametrize('name', list(cases.RUNS))
def test_case_is_up_to_date(name):
    case, samples, ops, result = cases.build(name)
    fresh = cases.expected_files(case, samples, ops, result)
    folder = os.path.join(cases.CASES, name)
    for file_name, text in fresh.items():
        with open(os.path.join(folder, file_name)) as handle:
            assert handle.read() == text, '%s/%s differs from a fresh generation' % (name, file_name)


@pytest.mark.parametrize('name', list(cases.NAIVE_VARIANTS))
def test_naive_variant_differs(name):
    outcome = cases.sensitivity(name)
    assert set(outcome) == set(cases.NAIVE_VARIANTS[name])
    for variant, difference in outcome.items():
        print('%s: naive variant %s (%s): %s' % (name, variant, model.VARIANTS[variant], difference))
        assert difference and not difference.startswith('model error')

#!/usr/bin/env python3
# Bench case generator

import argparse
import os
import sys

os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')
os.environ.setdefault('OMP_NUM_THREADS', '1')

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dlsync_model as model  # noqa: E402
from dlsync_model import HostOp, ResetEvent, ModelError  # noqa: E402
from dlsync_signal import Path, Received, antenna_gains, preamble_chips  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
SIGNAL_STD = 2400.0
PREAMBLE_SEEDS = {0: 101, 1: 202, 5: 505}


def lagrange_taps(phase):
    """Cubic Lagrange taps (h0, h1, h2, h3) in 1/512 for a delay of phase/64 of a sample."""
    mu = phase / 64.0
    exact = [-mu * (mu - 1) * (mu - 2) / 6, (mu + 1) * (mu - 1) * (mu - 2) / 2,
             -(mu + 1) * mu * (mu - 2) / 2, (mu + 1) * mu * (mu - 1) / 6]
    taps = [int(np.floor(512 * h + 0.5)) for h in exact]
    taps[1] += 512 - sum(taps)
    return tuple(taps)


class Frame:
    def __init__(self, length, paths=(), preamble=0, marker=True, data=True, noise=None, note=''):
        self.length = length
        self.paths = list(paths)
        self.preamble = preamble
        self.marker = marker
        self.data = data
        self.noise = noise
        self.note = note
        self.start = None


class Case:
    """Stimulus of one bench run: stream, cycle layout, host ops and resets."""

    def __init__(self, name, seed, config, description):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.config = dict(round_shift=11, win_start=40, win_log2=9, frames_log2=0, loss_frames=4,
                           thresh=48, base=0, sym_len=2048, preamble=0)
        self.config.update(config)
        self.description = description
        self.frames = []
        self.noise = 0.5
        self.preroll = 0
        self.resets = []
        self.gaps = {}
        self.idle_fraction = 0.0
        self.ops = []
        self.flags = 0
        self.preambles = [self.config['preamble']]
        self.patterns = []
        self.scan_at = 0

    # Stream

    def add_frame(self, *args, **kwargs):
        frame = Frame(*args, **kwargs)
        self.frames.append(frame)
        return frame

    def gains(self):
        return antenna_gains(self.rng)

    def stream(self):
        """Build the 128-bit words of the whole stream."""
        rng = np.random.default_rng(self.seed + 1000)
        position = self.preroll
        for frame in self.frames:
            frame.start = position
            position += frame.length
        length = position + 64
        received = Received(length)
        win_start = self.config['win_start']
        chips_of = {p: preamble_chips(PREAMBLE_SEEDS[p])[2] for p in PREAMBLE_SEEDS}
        anchors = [frame.start + win_start for frame in self.frames]
        owned = [max(anchor - 2 * model.TAPS - 4, 0) for anchor in anchors] + [length]
        owned[0] = 0
        for index, frame in enumerate(self.frames):
            chips = None if frame.preamble is None else chips_of[frame.preamble]
            paths = frame.paths if frame.paths else self.frames[index - 1].paths
            received.add_chips(rng, owned[index], owned[index + 1], anchors[index], paths, chips,
                               frame.data)
        received.add_noise(rng, 0, self.preroll, self.noise)
        for frame in self.frames:
            noise = self.noise if frame.noise is None else frame.noise
            received.add_noise(rng, frame.start, frame.start + frame.length, noise)
        received.add_noise(rng, position, length, self.noise)
        scale = SIGNAL_STD / np.sqrt(np.mean(np.abs(received.values[:, self.preroll:position]) ** 2) / 2)
        words = received.words(scale)
        for start, pattern in self.patterns:
            for offset, word in enumerate(pattern):
                words[start + offset] = word
        markers = set(frame.start for frame in self.frames if frame.marker)
        return words, markers

    def layout(self):
        """Place the stream on clk_dfe cycles and return the samples.hex entries."""
        words, markers = self.stream()
        rng = np.random.default_rng(self.seed + 2000)
        resets_by_sample = {}
        for sample, which, cycles in self.resets:
            resets_by_sample.setdefault(sample, []).append((which, cycles))
        samples = []
        self.cycle_of = []
        self.reset_events = []
        for index, word in enumerate(words):
            for which, cycles in resets_by_sample.get(index, ()):
                if which in (0, 2):
                    samples.extend([(0, 0, 0)] * model.SAFETY)
                event = ResetEvent(len(samples), which, cycles)
                self.reset_events.append(event)
                if which in (0, 2):
                    samples.extend([(0, 0, 0)] * (event.end - event.at))
            samples.extend([(0, 0, 0)] * self.gaps.get(index, 0))
            if index >= self.preroll and self.idle_fraction and rng.random() < self.idle_fraction:
                samples.append((0, 0, 0))
            self.cycle_of.append(len(samples))
            samples.append((1, int(index in markers), word))
        return samples

    def cycle(self, frame_index, n=0):
        return self.cycle_of[self.frames[frame_index].start + n]

    # Host

    def op(self, at, op, addr, data=0, mask=0xFFFFFFFF, note=''):
        if self.ops and at < self.ops[-1].at:
            at = self.ops[-1].at
        self.ops.append(HostOp(at, op, addr, data, mask, note))
        return self.ops[-1]

    def write(self, at, addr, data, note=''):
        return self.op(at, model.OP_WRITE, addr, data, note=note)

    def read(self, at, addr, mask=0xFFFFFFFF, note=''):
        return self.op(at, model.OP_READ_CHECK, addr, 0, mask, note)

    def configuration(self, at, enable=True):
        config = self.config
        self.write(at, model.ADDR_INPUT, config['round_shift'])
        self.write(at, model.ADDR_WINDOW, config['win_start'] | (config['win_log2'] << 16))
        self.write(at, model.ADDR_SEARCH, config['frames_log2'] | (config['loss_frames'] << 8)
                   | (config['thresh'] << 16))
        self.write(at, model.ADDR_DELAY, config['base'])
        self.write(at, model.ADDR_SYMBOL, config['sym_len'])
        self.write(at, model.ADDR_CTRL, (config['preamble'] << 8) | int(enable))

    def memories(self, at):
        for phase in range(64):
            word_a, word_b = model.coefficient_words(lagrange_taps(phase))
            self.write(at, model.ADDR_COEF_A + phase, word_a)
            self.write(at, model.ADDR_COEF_B + phase, word_b)
        for preamble in self.preambles:
            self.write_preamble(at, preamble)

    def write_preamble(self, at, preamble, slot=None):
        slot = preamble if slot is None else slot
        taps_i, taps_q, _ = preamble_chips(PREAMBLE_SEEDS[preamble])
        for half, word in enumerate(model.preamble_words(taps_i, taps_q)):
            for lane in range(8):
                address = model.ADDR_PREAMBLE + 8 * (2 * slot + half) + lane
                self.write(at, address, (word >> (32 * lane)) & 0xFFFFFFFF)

    def setup_cycles(self):
        """Cycles that the first setup takes by the op budget, with the margin before the first marker."""
        return (len(self.ops) + 1) * model.CYCLES_PER_OP + 2 * model.MARGIN

    # Run

    def simulate(self, variant=frozenset(), check=True):
        samples = self.layout()
        ops = [HostOp(op.at, op.op, op.addr, op.data, op.mask, op.note) for op in self.ops]
        result = model.simulate(samples, ops, self.reset_events, variant, check)
        return samples, ops, result


# Runs

def common_setup(case, preroll_extra=0):
    case.memories(0)
    case.configuration(0)
    case.preroll = case.setup_cycles() + preroll_extra


def run_workload():
    case = Case('workload', 1, dict(win_log2=9, base=330, sym_len=72, thresh=48),
                'sustained full-rate traffic, search locks on the first frame, then track')
    common_setup(case)
    gains = case.gains()
    echo = case.gains()
    for index in range(6):
        case.add_frame(640, [Path(300.3, 1.0, gains), Path(306.8, 0.3, echo)])
    return case


def run_fraction():
    case = Case('fraction', 2, dict(win_log2=6, base=40, sym_len=50, thresh=28),
                'single path moved in quarter samples, up across a whole sample and back')
    common_setup(case)
    case.noise = 0.2
    case.idle_fraction = 0.1
    gains = case.gains()
    case.add_frame(200, [Path(20.0, 1.0, gains)], note='search')
    for offset in (0.0, 0.25, 0.5, 0.75, 1.0, 1.25, 1.5, 1.25, 1.0, 0.75, 0.5, 0.25, 0.0):
        case.add_frame(200, [Path(20.0 + offset, 1.0, gains)], note='track %.2f' % offset)
    return case


def run_track():
    case = Case('track', 3, dict(win_log2=7, frames_log2=2, loss_frames=3, base=118, sym_len=64, thresh=40),
                'search over four frames, track, preamble change, preamble removed, back to search')
    case.preambles = [0, 1]
    common_setup(case)
    gains = case.gains()
    echo = case.gains()
    paths = [Path(80.3, 1.0, gains), Path(86.6, 0.25, echo)]
    for index in range(4):
        case.add_frame(320, paths, note='search %d' % index)
    for index in range(9):
        case.add_frame(320, paths, preamble=0 if index < 5 else 1, note='track %d' % index)
    for index in range(7):
        case.add_frame(320, paths, preamble=None, data=False, noise=1.5, note='noise %d' % index)
    for index in range(5):
        case.add_frame(320, paths, preamble=1, note='signal back %d' % index)
    case.layout()
    case.write(case.cycle(8, 70), model.ADDR_CTRL, (1 << 8) | 1, note='PREAMBLE 1')
    return case


def run_multipath():
    case = Case('multipath', 4, dict(win_log2=9, base=340, sym_len=96, thresh=40),
                'four paths of energy 80 in a group and a lone echo of energy 100')
    common_setup(case)
    case.idle_fraction = 0.05
    group = [Path(300.0 + 4 * index, 0.8, case.gains()) for index in range(4)]
    echo = Path(100.0, 1.0, case.gains())
    for index in range(4):
        case.add_frame(640, group + [echo])
    return case


def run_void():
    case = Case('void', 5, dict(win_log2=7, frames_log2=2, base=160, sym_len=100, thresh=32),
                'rst_dfe_n inside a search window, then early, doubled, late and missing slot markers')
    common_setup(case)
    before = [Path(30.2, 1.0, case.gains())]
    weak_a = Path(30.2, 0.6, case.gains())
    strong_b = Path(90.6, 1.0, case.gains())
    after = [weak_a, strong_b]
    case.add_frame(300, before, note='search 1')
    case.add_frame(300, before, note='search 2, rst_dfe_n')
    case.add_frame(300, after, note='search after restart')
    case.add_frame(120, after, note='early marker in search')
    for index in range(4):
        case.add_frame(300, after, note='search after early marker %d' % index)
    case.add_frame(300, after, note='track')
    case.add_frame(120, after, note='early marker in track')
    case.add_frame(300, after, note='track')
    case.add_frame(3, after, note='marker twice')
    case.add_frame(300, after, note='track')
    case.add_frame(450, after, note='late marker')
    case.add_frame(300, after, note='track')
    case.add_frame(300, after, marker=False, note='missing marker')
    case.add_frame(300, after, note='track')
    case.add_frame(300, after, note='track')
    case.resets = [(case.preroll + 300 + 100, 2, 3)]
    case.layout()
    case.read(case.cycle(2, 240), model.ADDR_STATUS, 0x700, note='VOID after rst_dfe_n')
    case.write(case.cycle(2, 264), model.ADDR_STATUS, 0x400)
    case.read(case.cycle(2, 288), model.ADDR_STATUS, 0x700)
    case.read(case.cycle(10, 20), model.ADDR_STATUS, 0x700, note='VOID after early marker')
    case.write(case.cycle(10, 44), model.ADDR_STATUS, 0x400)
    return case


def run_edge():
    case = Case('edge', 6, dict(win_log2=6, frames_log2=2, base=100, sym_len=100, thresh=28),
                'path at the first reportable positions, so that D(0) uses the accumulated A(-1), '
                'then at the last ones, so that the fraction and the lock test need the end guard')
    common_setup(case)
    case.noise = 0.8
    gains = case.gains()
    for index in range(8):
        case.add_frame(200, [Path(0.6, 1.0, gains)], note='first positions')

    # Move the path next to the end guard, where track loses it and the next search finds it
    for index in range(11):
        case.add_frame(200, [Path(61.4, 1.0, gains)], note='last positions')
    return case


def run_range():
    case = Case('range', 7, dict(win_log2=5, base=1100, sym_len=40, thresh=12),
                'locked timings out of the delay range, then in range at phase 32 with full-scale input')
    common_setup(case)
    case.noise = 0.3
    gains = case.gains()
    for index in range(6):
        case.add_frame(400, [Path(0.0, 1.0, gains)])
    case.layout()
    case.read(case.cycle(0, 160), model.ADDR_STATUS, 0x703, note='LOCK and RANGE')
    case.read(case.cycle(0, 184), model.ADDR_APPLIED)
    case.write(case.cycle(0, 208), model.ADDR_STATUS, 0x100)
    case.write(case.cycle(0, 232), model.ADDR_DELAY, 0)
    case.read(case.cycle(1, 160), model.ADDR_STATUS, 0x703, note='RANGE again with BASE 0')
    case.read(case.cycle(1, 184), model.ADDR_APPLIED)
    case.write(case.cycle(1, 208), model.ADDR_STATUS, 0x100)
    case.write(case.cycle(1, 232), model.ADDR_DELAY, 30)
    case.read(case.cycle(2, 160), model.ADDR_STATUS, 0x703, note='applied')
    case.read(case.cycle(2, 184), model.ADDR_APPLIED)
    case.read(case.cycle(2, 208), model.ADDR_TIMING)
    full = model.pack_sample([-32768] * 4, [-32768] * 4)
    high = model.pack_sample([32767] * 4, [32767] * 4)
    for frame in (3, 4):
        start = case.frames[frame].start + 80
        case.patterns.append((start, [full, high, high, full, 0, 0, high, full, full, high]))
    case.layout()
    return case


def run_resets():
    case = Case('resets', 8, dict(win_log2=6, base=40, sym_len=56, thresh=28),
                'each reset alone in mid-traffic, long and one-cycle pulses, then again with scan_mode high')
    common_setup(case)
    case.flags = 1
    gains = case.gains()
    plan = [(None, 0), (None, 0), (1, 6), (3, 4), (2, 3), (None, 0), (0, 8), (None, 0), (None, 0),
            (1, 1), (3, 1), (2, 1), (None, 0), (0, 1), (None, 0), (None, 0)]

    # Start a coefficient read just before these two pulses, so that the core is carrying it out when they come
    in_flight = {len(plan): 1, len(plan) + 1: 4}
    plan += [(3, 2), (0, 2), (None, 0)]

    # Raise scan_mode after the normal plan, so that every later reset bypasses its synchronizer
    scan_frame = len(plan)
    plan += [(None, 0), (2, 3), (None, 0), (3, 2), (None, 0), (1, 4), (None, 0), (0, 4), (None, 0), (None, 0)]
    for which, _ in plan:
        case.add_frame(560 if which == 0 else 300, [Path(20.4, 1.0, gains)])
    case.layout()
    resets = []
    for index, (which, cycles) in enumerate(plan):
        if which is None:
            continue
        n = 60 if (which == 2 and cycles > 1) else 150
        resets.append((case.frames[index].start + n, which, cycles))
    case.resets = resets
    case.layout()
    case.scan_at = case.cycle(scan_frame, 150)
    pulsed = [index for index, (which, _) in enumerate(plan) if which is not None]
    for index, event in zip(pulsed, case.reset_events):
        if index in in_flight:
            case.read(event.at - in_flight[index], model.ADDR_COEF_A + 5,
                      note='in flight at %s' % model.RESET_NAMES[event.which])
        case.read(event.end, model.ADDR_ID, note='first cycle after %s' % model.RESET_NAMES[event.which])
        if event.which == 0:
            case.configuration(event.end + 1)
    return case


def run_unlock():
    case = Case('unlock', 10, dict(win_log2=6, loss_frames=2, base=30, sym_len=100, thresh=28),
                'losses of lock read in STATUS, cleared before and after a loss, and none after ENABLE low, '
                'core resets and failed searches')
    common_setup(case)
    gains = case.gains()
    paths = [Path(20.4, 1.0, gains)]
    plan = ['search', 'track', 'miss', 'miss', 'failed search', 'search', 'track', 'miss', 'miss',
            'failed search', 'search', 'track', 'search', 'track', 'miss', 'miss', 'search', 'track', 'search',
            'track', 'search', 'track']
    for note in plan:
        if note in ('miss', 'failed search'):
            case.add_frame(600, paths, preamble=None, data=False, noise=1.5, note=note)
        else:
            case.add_frame(600, paths, note=note)

    # Pulse rst_core_n while locked, first long, then for one cycle
    pulses = {17: (8, 'a long'), 19: (1, 'a one-cycle')}
    case.layout()
    case.resets = [(case.frames[index].start + 150, 0, cycles) for index, (cycles, _) in pulses.items()]
    case.layout()
    status = 0xF03

    # First loss of lock, read once the controller has locked again
    case.read(case.cycle(1, 200), model.ADDR_STATUS, status, note='locked, no UNLOCK')
    case.read(case.cycle(6, 200), model.ADDR_STATUS, status, note='UNLOCK after locking again')

    # Keep UNLOCK through a clear of every other STATUS bit and a write of bit 11 elsewhere
    case.write(case.cycle(6, 232), model.ADDR_STATUS, 0xFFFFF7FF, note='clear all but UNLOCK')
    case.write(case.cycle(6, 264), model.ADDR_MEM_SEL, 0x800, note='bit 11 outside STATUS')
    case.read(case.cycle(6, 296), model.ADDR_STATUS, status)

    # Clear wholly before the second loss, and after it. The last access before the loss is a clear, so that
    # a clear held after its access would show.
    case.write(case.cycle(7, 200), model.ADDR_STATUS, 0x800, note='clear before the loss')
    case.read(case.cycle(7, 232), model.ADDR_STATUS, status)
    case.write(case.cycle(7, 264), model.ADDR_STATUS, 0x800)
    case.read(case.cycle(8, 200), model.ADDR_STATUS, status, note='UNLOCK set by the loss')
    case.write(case.cycle(8, 232), model.ADDR_STATUS, 0x800, note='clear after the loss')
    case.read(case.cycle(8, 264), model.ADDR_STATUS, status)
    case.read(case.cycle(9, 200), model.ADDR_STATUS, status, note='no UNLOCK after a failed search')

    # ENABLE low while locked
    case.write(case.cycle(11, 200), model.ADDR_CTRL, 0, note='ENABLE low while locked')
    case.read(case.cycle(11, 232), model.ADDR_STATUS, status)
    case.write(case.cycle(11, 264), model.ADDR_CTRL, 1)
    case.read(case.cycle(13, 200), model.ADDR_STATUS, status, note='no UNLOCK after ENABLE low')

    # Core resets while locked, the long one with UNLOCK set
    case.read(case.cycle(16, 200), model.ADDR_STATUS, status, note='UNLOCK before the long rst_core_n')
    for index, event in zip(pulses, case.reset_events):
        case.configuration(event.end + 1)
        case.read(case.cycle(index, 400), model.ADDR_STATUS, status, note='after %s rst_core_n' % pulses[index][1])
        case.read(case.cycle(index + 1, 200), model.ADDR_STATUS, status, note='locked again, no UNLOCK')
    return case


class Scheduler:
    """Place host ops one after another, those that need a quiet time inside a frame's quiet zone."""

    SPACING = model.CYCLES_PER_OP + 8

    def __init__(self, case, start, zone=(250, 480)):
        self.case = case
        self.time = start
        self.zone = zone

    def zones(self):
        for index, frame in enumerate(self.case.frames):
            if frame.marker and frame.length > self.zone[1]:
                yield self.case.cycle(index, self.zone[0]), self.case.cycle(index, self.zone[1])

    def place(self, quiet):
        if quiet:
            for low, high in self.zones():
                if self.time <= high:
                    self.time = max(self.time, low)
                    break
            else:
                raise ModelError('no quiet zone left for a host op')
        at = self.time
        self.time += self.SPACING
        return at

    def write(self, addr, data, quiet=False, note=''):
        return self.case.write(self.place(quiet), addr, data, note)

    def read(self, addr, mask=0xFFFFFFFF, quiet=False, note=''):
        return self.case.read(self.place(quiet), addr, mask, note)


def register_patterns(case, at):
    """Reset values, read-back patterns and unlisted addresses, with ENABLE low."""
    reset_values = [(model.ADDR_ID, model.ID_VALUE), (model.ADDR_CTRL, 0), (model.ADDR_INPUT, 0),
                    (model.ADDR_WINDOW, 0x000C0040), (model.ADDR_SEARCH, 0x00400400), (model.ADDR_DELAY, 0),
                    (model.ADDR_SYMBOL, 0x800), (model.ADDR_STATUS, 0), (model.ADDR_TIMING, 0),
                    (model.ADDR_APPLIED, 0x40), (model.ADDR_MEM_SEL, 0)]
    for addr, value in reset_values:
        case.read(at, addr, note='reset value %08x' % value)
    patterns = [(model.ADDR_CTRL, 0xFFFFFFFE), (model.ADDR_CTRL, 0x00000000), (model.ADDR_INPUT, 0xFFFFFFFF),
                (model.ADDR_WINDOW, 0xFFF5F555), (model.ADDR_WINDOW, 0x000CAAAA),
                (model.ADDR_SEARCH, 0xFFFFFFFC), (model.ADDR_SEARCH, 0x00AA0A03), (model.ADDR_SEARCH, 0x00550501),
                (model.ADDR_DELAY, 0xFFFFFFFF), (model.ADDR_DELAY, 0x00000AAA), (model.ADDR_SYMBOL, 0xFFFFFAAA),
                (model.ADDR_SYMBOL, 0x00000555), (model.ADDR_STATUS, 0xFFFFFFFF), (model.ADDR_TIMING, 0xFFFFFFFF),
                (model.ADDR_APPLIED, 0xFFFFFFFF), (model.ADDR_ID, 0x00000000), (model.ADDR_MEM_SEL, 0xFFFFFFFF),
                (model.ADDR_MEM_SEL, 0x00000AAA), (model.ADDR_COEF_A + 63, 0xFFFFFFFF),
                (model.ADDR_COEF_B + 63, 0xFFFFFFFF), (model.ADDR_COEF_A, 0xAAAAAAAA),
                (model.ADDR_COEF_B, 0x55555555)]
    for addr, value in patterns:
        case.write(at, addr, value)
        case.read(at, addr)
    for addr in (0x007, 0x00B, 0x00F, 0x012, 0x0FF, 0x180, 0x1FF, 0x400, 0x800, 0xFFF):
        case.write(at, addr, 0xFFFFFFFF)
        case.read(at, addr, note='unlisted')
    for half in range(2):
        for lane in range(8):
            case.write(at, model.ADDR_PREAMBLE + 8 * (62 + half) + lane, 0xA5000000 | (half << 8) | lane * 0x1111)
    for half in range(2):
        for lane in range(8):
            case.read(at, model.ADDR_PREAMBLE + 8 * (62 + half) + lane)


def sram_landing(case, at, values):
    """Write energy and delay SRAM lanes with ENABLE low and read them back."""
    energy = [0, 1, 2, 3, 4, 0x7FF, 0x800, 0xFFF]

    # Fill two words in every delay bank before reading any, so that a read which wrote the last merged
    # word back would show in the next lane read of its own word
    delay = list(range(16)) + [0x555, 0xAAA] + list(range(0xFF0, 0x1000))
    for memory, indexes in ((0, energy), (1, delay)):
        for position, index in enumerate(indexes):
            case.write(at, model.ADDR_MEM_SEL, (memory << 12) | index)
            case.write(at, model.ADDR_MEM_DATA, values(memory, position))
        for index in indexes:
            case.write(at, model.ADDR_MEM_SEL, (memory << 12) | index)
            case.read(at, model.ADDR_MEM_DATA, note='landed')


def run_host():
    case = Case('host', 9, dict(win_log2=7, base=100, sym_len=80, thresh=40),
                'every register and every SRAM from the register port, during full-rate traffic')
    case.preambles = [0]
    register_patterns(case, 0)
    case.memories(0)
    sram_landing(case, 0, lambda memory, position: (0x1234567 * (position + 1) + 0x40000000 * memory) & 0xFFFFFFFF)
    case.configuration(0)
    case.preroll = case.setup_cycles()
    gains = case.gains()
    echo = case.gains()
    paths = [Path(60.4, 1.0, gains), Path(64.9, 0.3, echo)]
    for index in range(40):
        case.add_frame(600, paths)
    case.layout()

    # learn the phase applied at the third evaluation
    _, _, first = case.simulate(check=False)
    phase = model.delay_for(case.config['base'], first.evaluations[2]['t64']) & 63
    halved = tuple(h // 2 for h in lagrange_taps(phase))
    original = model.coefficient_words(lagrange_taps(phase))
    changed = model.coefficient_words(halved)

    schedule = Scheduler(case, case.cycle(1, 250))
    schedule.write(model.ADDR_COEF_A + phase, changed[0], quiet=True, note='coefficients for the next apply')
    schedule.write(model.ADDR_COEF_B + phase, changed[1], quiet=True)
    for position in (0, 1, 2, 3, 4, 5, 6, 7, 16, 17, 60, 61, 126, 127):
        schedule.write(model.ADDR_MEM_SEL, position)
        schedule.read(model.ADDR_MEM_DATA, note='energy %d' % position)
    schedule.write(model.ADDR_MEM_SEL, 61)
    schedule.write(model.ADDR_MEM_DATA, 0x0BADF00D, note='energy write while enabled')
    schedule.read(model.ADDR_MEM_DATA, note='unchanged')
    schedule.read(model.ADDR_STATUS, 0x203, quiet=True, note='HOST_ERROR')
    schedule.write(model.ADDR_STATUS, 0x200, quiet=True)
    schedule.read(model.ADDR_STATUS, 0x203, quiet=True)
    schedule.time = max(schedule.time, case.cycle(2, 250))
    schedule.write(model.ADDR_COEF_A + phase, original[0], quiet=True, note='coefficients restored')
    schedule.write(model.ADDR_COEF_B + phase, original[1], quiet=True)
    return case, schedule


def run_host_traffic():
    case, schedule = run_host()
    first_sample = case.frames[0].start

    def delay_slot(lead):
        stream_index = next(i for i, c in enumerate(case.cycle_of) if c >= schedule.time)
        return (stream_index - first_sample + lead) % 1024

    for lead in (300, 500):
        slot = delay_slot(lead)
        for antenna in range(4):
            schedule.write(model.ADDR_MEM_SEL, (1 << 12) | (slot << 2) | antenna)
            schedule.read(model.ADDR_MEM_DATA, note='delay slot %d' % slot)
    slot = delay_slot(400)
    schedule.write(model.ADDR_MEM_SEL, (1 << 12) | (slot << 2) | 2)
    schedule.write(model.ADDR_MEM_DATA, 0x0BADF00D, note='delay write while enabled')
    schedule.read(model.ADDR_MEM_DATA, note='unchanged')
    schedule.read(model.ADDR_STATUS, 0x203, quiet=True, note='HOST_ERROR')
    schedule.write(model.ADDR_STATUS, 0x200, quiet=True)
    for phase in range(64):
        schedule.read(model.ADDR_COEF_A + phase)
        schedule.read(model.ADDR_COEF_B + phase)
    for half in range(2):
        for lane in range(8):
            schedule.read(model.ADDR_PREAMBLE + 8 * half + lane)
    taps_i, taps_q, _ = preamble_chips(PREAMBLE_SEEDS[5])
    for half, word in enumerate(model.preamble_words(taps_i, taps_q)):
        for lane in range(8):
            schedule.write(model.ADDR_PREAMBLE + 8 * (10 + half) + lane, (word >> (32 * lane)) & 0xFFFFFFFF,
                           quiet=True, note='preamble 5 while enabled')
    for half in range(2):
        for lane in range(8):
            schedule.read(model.ADDR_PREAMBLE + 8 * (10 + half) + lane)
    schedule.read(model.ADDR_TIMING, quiet=True)
    schedule.read(model.ADDR_APPLIED, quiet=True)
    schedule.read(model.ADDR_STATUS, 0x703, quiet=True)

    # stop, check landing writes, restart
    schedule.write(model.ADDR_CTRL, 0, quiet=True, note='ENABLE low')
    schedule.read(model.ADDR_STATUS, 0x703, note='LOCK and ALIGNED low')
    schedule.read(model.ADDR_TIMING)
    sram_landing_schedule(schedule)
    schedule.read(model.ADDR_STATUS, 0x703)
    schedule.write(model.ADDR_CTRL, 1, quiet=True, note='ENABLE high')
    schedule.read(model.ADDR_APPLIED, note='back to 64')
    last = max(index for index in range(len(case.frames)) if case.cycle(index) <= schedule.time)
    case.frames = case.frames[:last + 4]
    case.layout()
    return case


def sram_landing_schedule(schedule):
    for memory, index, value in ((0, 5, 0x13572468), (0, 0x3FF, 0xFFFFFFFF), (1, 0x10, 0x7FFF8000),
                                 (1, 0xFFE, 0x80007FFF)):
        schedule.write(model.ADDR_MEM_SEL, (memory << 12) | index)
        schedule.write(model.ADDR_MEM_DATA, value, note='landing write, ENABLE low')
        schedule.read(model.ADDR_MEM_DATA)


NAIVE_VARIANTS = {
    'fraction': ['fraction_from_w'],
    'track': ['unscaled_track', 'preamble_immediate'],
    'multipath': ['global_d_peak'],
    'void': ['keep_accumulation_on_void'],
    'edge': ['minus1_last_frame'],
}

RUNS = {
    'workload': run_workload,
    'fraction': run_fraction,
    'track': run_track,
    'multipath': run_multipath,
    'void': run_void,
    'edge': run_edge,
    'resets': run_resets,
    'range': run_range,
    'host': run_host_traffic,
    'unlock': run_unlock,
}


def expected_files(case, samples, ops, result):
    meta = [len(samples), len(ops), len(case.reset_events), len(result.strobes), len(result.transfers),
            case.flags, case.scan_at]
    files = {
        'meta.hex': ['%08x' % value for value in meta],
        'samples.hex': ['%x%08x%08x%08x%08x' % ((valid << 1) | slot, (data >> 96) & 0xFFFFFFFF,
                                               (data >> 64) & 0xFFFFFFFF, (data >> 32) & 0xFFFFFFFF,
                                               data & 0xFFFFFFFF) for valid, slot, data in samples],
        'host.hex': [op.line() for op in ops],
        'resets.hex': [event.line() for event in case.reset_events],
        'strobes.hex': ['%08x%08x%08x' % strobe for strobe in result.strobes],
        'out.hex': ['%04x%016x' % transfer for transfer in result.transfers],
    }
    widths = {'host.hex': 40, 'resets.hex': 24, 'strobes.hex': 24, 'out.hex': 20}
    for name, width in widths.items():
        if not files[name]:
            files[name] = ['0' * width]
    return {name: '\n'.join(lines) + '\n' for name, lines in files.items()}


def describe(case, result):
    lines = []
    for evaluation, strobe in zip(result.evaluations, result.strobes):
        t64 = evaluation['reported']
        lines.append('  strobe line %6d  %-6s  position %4d  fraction %2d  seq %2d  lock %d  level %5.1f' % (
            strobe[0], 'track' if evaluation['tracking'] else 'search', t64 >> 6, t64 & 63,
            strobe[1] & 63, strobe[2], evaluation['level']))
    return lines


def build(name):
    case = RUNS[name]()
    samples, ops, result = case.simulate()
    return case, samples, ops, result


def generate(name, directory=CASES, verbose=True):
    case, samples, ops, result = build(name)
    files = expected_files(case, samples, ops, result)
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    for file_name, text in files.items():
        with open(os.path.join(folder, file_name), 'w') as handle:
            handle.write(text)
    if verbose:
        print('%s (%s)' % (name, case.description))
        print('%s: %d cycles, %d host ops, %d resets, %d strobes, %d transfers' % (
            name, len(samples), len(ops), len(case.reset_events), len(result.strobes), len(result.transfers)))
        for line in describe(case, result):
            print(line)
    return files


def sensitivity(name):
    """Return, for each naive variant of a run, the first strobe that differs (or a note)."""
    _, _, reference = RUNS[name]().simulate()
    outcome = {}
    for variant in NAIVE_VARIANTS.get(name, []):
        try:
            _, _, naive = RUNS[name]().simulate(frozenset([variant]), check=False)
        except ModelError as error:
            outcome[variant] = 'model error: %s' % error
            continue
        outcome[variant] = None
        for index in range(max(len(reference.strobes), len(naive.strobes))):
            expected = reference.strobes[index] if index < len(reference.strobes) else None
            got = naive.strobes[index] if index < len(naive.strobes) else None
            if expected != got:
                outcome[variant] = 'strobe %d: expected %s, naive %s' % (index, strobe_text(expected),
                                                                         strobe_text(got))
                break
        if outcome[variant] is None and naive.transfers != reference.transfers:
            outcome[variant] = 'east transfers differ'
    return outcome


def strobe_text(strobe):
    if strobe is None:
        return 'none'
    line, word, lock = strobe
    return 'line %d position %d fraction %d lock %d' % (line, word >> 12, (word >> 6) & 63, lock)


def main():
    parser = argparse.ArgumentParser(description='Generate the bench cases from the reference model.')
    parser.add_argument('runs', nargs='*', help='runs to generate (all by default)')
    parser.add_argument('--sensitivity', action='store_true', help='compare every run with its naive variants')
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    for name in names:
        print('generating %s' % name, flush=True)
        generate(name)
        if arguments.sensitivity:
            for variant, difference in sensitivity(name).items():
                print('  naive variant %s (%s): %s' % (variant, model.VARIANTS[variant],
                                                      difference or 'no difference'))


if __name__ == '__main__':
    main()

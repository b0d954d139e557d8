# Dolina-DLSYNC reference model

import bisect
from collections import defaultdict

import numpy as np

TAPS = 64
ID_VALUE = 0x444C5307
CYCLES_PER_OP = 24
SAFETY = 16
MARGIN = 64
DFE_PERIOD_NS = 4.069010
RESET_PERIOD_NS = {0: 0.941177, 1: 1.882353, 2: DFE_PERIOD_NS, 3: 4.0}
RESET_NAMES = {0: 'rst_core_n', 1: 'rst_half_n', 2: 'rst_dfe_n', 3: 'rst_reg_n'}
ENERGY_MAX = (1 << 32) - 1
DELAY_MIN = 64
DELAY_MAX = 65407
APPLY_AFTER = 16

ADDR_ID = 0x000
ADDR_CTRL = 0x001
ADDR_INPUT = 0x002
ADDR_WINDOW = 0x003
ADDR_SEARCH = 0x004
ADDR_DELAY = 0x005
ADDR_SYMBOL = 0x006
ADDR_STATUS = 0x008
ADDR_TIMING = 0x009
ADDR_APPLIED = 0x00A
ADDR_MEM_SEL = 0x010
ADDR_MEM_DATA = 0x011
ADDR_COEF_A = 0x100
ADDR_COEF_B = 0x140
ADDR_PREAMBLE = 0x200

OP_WRITE = 1
OP_READ_CHECK = 2
OP_POLL = 3
OP_READ = 4

VARIANTS = {
    'global_d_peak': 'timing from the D peak over the whole window',
    'minus1_last_frame': 'A(-1) from the last frame only, not accumulated',
    'unscaled_track': 'track lock test without the search frames',
    'keep_accumulation_on_void': 'a void frame keeps the accumulation',
    'preamble_immediate': 'a PREAMBLE write changes the taps at once',
    'fraction_from_w': 'timing from a parabolic fit on the peak of A',
}


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(data):
    """Return (I, Q) lists of the four antennas of a 128-bit west word."""
    values_i = []
    values_q = []
    for antenna in range(4):
        word = (data >> (32 * antenna)) & 0xFFFFFFFF
        values_i.append(to_signed(word >> 16, 16))
        values_q.append(to_signed(word, 16))
    return values_i, values_q


def pack_sample(values_i, values_q):
    data = 0
    for antenna in range(4):
        word = ((int(values_i[antenna]) & 0xFFFF) << 16) | (int(values_q[antenna]) & 0xFFFF)
        data |= word << (32 * antenna)
    return data


# Input rounding

def round_component(value, shift):
    half = 0 if shift == 0 else 1 << (shift - 1)
    return min(max((value + half) >> shift, -2), 1)


def round_vector(values, shift):
    return [round_component(value, shift) for value in values]


# Preamble memory

class PreambleMemory:
    def __init__(self):
        self.words = [0] * 64

    def write_lane(self, word, lane, value):
        mask = 0xFFFFFFFF << (32 * lane)
        self.words[word] = (self.words[word] & ~mask) | ((value & 0xFFFFFFFF) << (32 * lane))

    def read_lane(self, word, lane):
        return (self.words[word] >> (32 * lane)) & 0xFFFFFFFF

    def taps(self, preamble):
        taps_i = np.zeros(TAPS, dtype=np.int64)
        taps_q = np.zeros(TAPS, dtype=np.int64)
        for k in range(TAPS):
            word = self.words[2 * preamble + k // 32]
            byte = (word >> (8 * (k % 32))) & 0xFF
            taps_i[k] = to_signed(byte >> 4, 4)
            taps_q[k] = to_signed(byte, 4)
        return taps_i, taps_q


def preamble_words(taps_i, taps_q):
    """Return the two 256-bit SRAM words of one preamble."""
    words = [0, 0]
    for k in range(64):
        byte = ((int(taps_i[k]) & 0xF) << 4) | (int(taps_q[k]) & 0xF)
        words[k // 32] |= byte << (8 * (k % 32))
    return words


# Correlator

class Correlator:
    def __init__(self):
        self.taps_i = np.zeros(TAPS, dtype=np.int64)
        self.taps_q = np.zeros(TAPS, dtype=np.int64)
        self.restart()

    def restart(self):
        # each sample is written twice so that the newest 2 x TAPS always form one slice
        self.buffer_i = np.zeros((4, 4 * TAPS), dtype=np.int64)
        self.buffer_q = np.zeros((4, 4 * TAPS), dtype=np.int64)
        self.pointer = 0

    def load_taps(self, taps_i, taps_q):
        self.taps_i = taps_i
        self.taps_q = taps_q

    def push(self, round_i, round_q):
        """Shift in one rounded time sample and return (CI, CQ) of the four antennas."""
        span = 2 * TAPS
        self.pointer = (self.pointer - 1) % span
        pointer = self.pointer
        self.buffer_i[:, pointer] = round_i
        self.buffer_i[:, pointer + span] = round_i
        self.buffer_q[:, pointer] = round_q
        self.buffer_q[:, pointer + span] = round_q
        phase_i = self.buffer_i[:, pointer:pointer + span:2]
        phase_q = self.buffer_q[:, pointer:pointer + span:2]
        corr_i = phase_i @ self.taps_i + phase_q @ self.taps_q
        corr_q = phase_q @ self.taps_i - phase_i @ self.taps_q
        return corr_i, corr_q


# Energy window

class EnergyWindow:
    def __init__(self):
        self.restart()

    def restart(self):
        self.history = [0] * 16
        self.pointer = 0
        self.window = 0

    def push(self, corr_i, corr_q):
        energy = int(np.sum(corr_i * corr_i + corr_q * corr_q))
        self.window += energy - self.history[self.pointer]
        self.history[self.pointer] = energy
        self.pointer = (self.pointer + 1) % 16
        return energy, self.window


# Accumulation in the energy SRAMs and the d = -1 register

class Accumulator:
    def __init__(self):
        self.memory = [None] * 4096
        self.before_start = 0

    def accumulate(self, position, windowed, first):
        if position < 0:
            old = self.before_start
        else:
            old = self.memory[position]
        if first or old is None:
            value = windowed
        else:
            value = min(old + windowed, ENERGY_MAX)
        if position < 0:
            self.before_start = value
        else:
            self.memory[position] = value
        return value


# Peaks, timing and fraction

def fraction_step(left, centre, right):
    """Return the signed fraction step sign(num) * q in 1/64 of a sample."""
    numerator = right - left
    denominator = 2 * (2 * centre - left - right)
    if 2 * abs(numerator) >= denominator:
        step = 32
    else:
        step = (128 * abs(numerator) + denominator) // (2 * denominator)
    if numerator > 0:
        return step
    if numerator < 0:
        return -step
    return 0


def first_argmax(values, first, last):
    best = first
    for index in range(first + 1, last + 1):
        if values[index] > values[best]:
            best = index
    return best


def evaluate_window(energies, variant=frozenset()):
    """Find the timing of one window. energies[d + 1] holds A(d), d = -1 .. N-1."""
    size = len(energies) - 1

    def a(position):
        return energies[position + 1]

    difference = {position: a(position) - a(position - 1) for position in range(0, size)}
    peak = first_argmax([a(d) for d in range(size)], 1, size - 2)
    if 'global_d_peak' in variant:
        entry = first_argmax([difference[d] for d in range(size)], 1, size - 2)
    else:
        lowest = max(1, peak - 15)
        candidates = [difference[d] for d in range(lowest, peak + 1)]
        entry = lowest + first_argmax(candidates, 0, len(candidates) - 1)
    if 'fraction_from_w' in variant:
        left, centre, right = a(peak - 1), a(peak), a(peak + 1)
        entry = peak
    else:
        left, centre, right = difference[entry - 1], difference[entry], difference[entry + 1]
    t64 = 64 * entry + fraction_step(left, centre, right)
    total = sum(a(d) for d in range(size))
    return {'peak': peak, 'entry': entry, 'left': left, 'centre': centre, 'right': right,
            't64': t64, 'peak_value': a(peak), 'total': total}


def lock_test(peak_value, total, win_log2, frames_log2, thresh):
    return (peak_value << (win_log2 + 4 + frames_log2)) > thresh * total


def timing_word(t64, sequence):
    position = (t64 >> 6) & 0xFFF
    return (position << 12) | ((t64 & 63) << 6) | (sequence & 63)


def delay_for(base, t64):
    return 64 * base - t64


def delay_in_range(delay):
    return DELAY_MIN <= delay <= DELAY_MAX


# Resampler

def interpolate(history, taps):
    """history = (x(n-Di+1), x(n-Di), x(n-Di-1), x(n-Di-2)), taps = (h0, h1, h2, h3)."""
    total = sum(h * x for h, x in zip(taps, history))
    return min(max((total + 256) >> 9, -32768), 32767)


def coefficients_from_words(word_a, word_b):
    return (to_signed(word_a, 10), to_signed(word_a >> 10, 11),
            to_signed(word_b, 11), to_signed(word_b >> 11, 10))


def coefficient_words(taps):
    h0, h1, h2, h3 = taps
    word_a = (h0 & 0x3FF) | ((h1 & 0x7FF) << 10)
    word_b = (h2 & 0x7FF) | ((h3 & 0x3FF) << 11)
    return word_a, word_b


class Resampler:
    def __init__(self):
        self.buffer = [[None] * 4 for _ in range(1024)]
        self.history = [None] * 1024
        self.written = 0
        self.delay = 64
        self.taps = (0, 0, 0, 0)
        self.symbol_counter = 0
        self.symbol_cleared = False

    def restart(self):
        self.written = 0
        self.symbol_cleared = False

    def apply(self, delay, taps):
        self.delay = delay
        self.taps = taps

    def write(self, values_i, values_q):
        slot = self.written % 1024
        for antenna in range(4):
            self.buffer[slot][antenna] = ((values_i[antenna] & 0xFFFF) << 16) | (values_q[antenna] & 0xFFFF)
        self.history[slot] = (values_i, values_q)
        self.written += 1
        return slot

    def host_write(self, slot, antenna, word):
        self.buffer[slot][antenna] = word
        self.history[slot] = None

    def step_symbol(self, clear, symbol_length):
        if clear:
            self.symbol_counter = 0
            self.symbol_cleared = True
        else:
            self.symbol_counter = (self.symbol_counter + 1) % max(symbol_length, 1)
        return self.symbol_cleared and self.symbol_counter == 0

    def output(self):
        """Return the four interpolated antenna-samples of the newest sample, or None."""
        integer = self.delay >> 6
        newest = self.written - 1
        if self.written < integer + 3:
            return None
        rows = [self.history[(newest + offset) % 1024] for offset in (1 - integer, -integer, -integer - 1, -integer - 2)]
        result = []
        for antenna in range(4):
            history_i = [row[0][antenna] for row in rows]
            history_q = [row[1][antenna] for row in rows]
            result.append((interpolate(history_i, self.taps), interpolate(history_q, self.taps)))
        return result


# Output stage

def east_transfers(outputs, symbol):
    def word(pair):
        return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)
    first = (word(outputs[1]) << 32) | word(outputs[0])
    second = (word(outputs[3]) << 32) | word(outputs[2])
    return [((2 if symbol else 0), first), (1, second)]


# Registers

class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = 0
        self.preamble = 0
        self.round_shift = 0
        self.win_start = 64
        self.win_log2 = 12
        self.frames_log2 = 0
        self.loss_frames = 4
        self.thresh = 64
        self.base = 0
        self.sym_len = 2048
        self.index = 0
        self.memory = 0
        self.range = 0
        self.host_error = 0
        self.void = 0
        self.unlock = 0


class Frame:
    def __init__(self, cycle, win_start, win_log2, frames_log2, tracking, first_position):
        self.start_cycle = cycle
        self.win_start = win_start
        self.win_log2 = win_log2
        self.frames_log2 = frames_log2
        self.tracking = tracking
        self.first_position = first_position
        self.size = 32 if tracking else 1 << win_log2
        self.energies = [0] * (self.size + 1)
        self.ended = False

    def position_of(self, n):
        return n - self.win_start - self.first_position


class HostOp:
    def __init__(self, at, op, addr, data=0, mask=0xFFFFFFFF, note=''):
        self.at = at
        self.op = op
        self.addr = addr
        self.data = data
        self.mask = mask
        self.note = note
        self.start_max = at
        self.end = at
        self.key = None

    def line(self):
        return '%08x%08x%08x%08x%08x' % (self.at, self.op, self.addr, self.data & 0xFFFFFFFF, self.mask & 0xFFFFFFFF)


class ResetEvent:
    def __init__(self, at, which, cycles):
        self.at = at
        self.which = which
        self.cycles = cycles
        self.end = at + int(np.ceil(cycles * RESET_PERIOD_NS[which] / DFE_PERIOD_NS))

    def line(self):
        return '%08x%08x%08x' % (self.at, self.which, self.cycles)


class Result:
    def __init__(self):
        self.strobes = []
        self.transfers = []
        self.evaluations = []
        self.events = defaultdict(list)
        self.changes = defaultdict(list)
        self.processed = 0


# Whole block

class DlsyncModel:
    def __init__(self, variant=frozenset(), strict=True):
        self.variant = frozenset(variant)
        self.strict = strict
        unknown = self.variant - set(VARIANTS)
        if unknown:
            raise ModelError('unknown variant %s' % sorted(unknown))
        self.preamble_memory = PreambleMemory()
        self.coef_a = [0] * 64
        self.coef_b = [0] * 64
        self.accumulator = Accumulator()
        self.resampler = Resampler()
        self.correlator = Correlator()
        self.energy_window = EnergyWindow()
        self.result = Result()
        self.cycle = 0
        self.host_active = False
        self.core_reset()

    # State

    def core_reset(self):
        self.registers = Registers()
        self.running = False
        self.waiting = True
        self.frame = None
        self.n = 0
        self.tracking = False
        self.locked = False
        self.aligned = False
        self.accumulated = 0
        self.in_use = 0
        self.held_total = 0
        self.misses = 0
        self.sequence = 0
        self.timing = 0
        self.pending = None
        self.align_window = None
        self.resampler.delay = 64
        self.resampler.taps = (0, 0, 0, 0)
        self.resampler.restart()

    def restart(self, reason):
        if self.pending is not None:
            raise ModelError('cycle %d: %s while a delay waits to be applied' % (self.cycle, reason))
        self.void_frame(reason)
        self.waiting = True
        self.correlator.restart()
        self.energy_window.restart()
        self.resampler.restart()
        if 'keep_accumulation_on_void' not in self.variant:
            self.accumulated = 0
        self.sequence = 0
        self.result.events['restart'].append(self.cycle)

    def void_frame(self, reason):
        if self.frame is not None and not self.frame.ended:
            self.set_status('void', 1)
            self.result.events['void'].append((self.cycle, reason))
            if not self.frame.tracking and 'keep_accumulation_on_void' not in self.variant:
                self.accumulated = 0
        self.frame = None

    def set_status(self, name, value):
        before = self.status_word()
        setattr(self.registers, name, value)
        self.note_change('status', before, self.status_word())

    def note_change(self, key, before, after):
        # changes made by host ops are ordered with the reads, so only datapath changes count
        if before != after and not self.host_active:
            self.result.changes[key].append((self.cycle, before ^ after))

    def status_word(self):
        registers = self.registers
        return (int(self.locked) | (int(self.aligned) << 1) | (registers.range << 8)
                | (registers.host_error << 9) | (registers.void << 10) | (registers.unlock << 11))

    def set_locked(self, value):
        before = self.status_word()
        self.locked = value
        self.note_change('status', before, self.status_word())

    def set_aligned(self, value):
        before = self.status_word()
        self.aligned = value
        self.note_change('status', before, self.status_word())

    def set_timing(self, word):
        self.note_change('timing', self.timing, word)
        self.timing = word

    def set_delay(self, delay, taps):
        self.note_change('applied', self.resampler.delay, delay)
        self.resampler.apply(delay, taps)

    def phase_taps(self, phase):
        return coefficients_from_words(self.coef_a[phase], self.coef_b[phase])

    # Register port

    def read_register(self, addr):
        registers = self.registers
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return registers.enable | (registers.preamble << 8)
        if addr == ADDR_INPUT:
            return registers.round_shift
        if addr == ADDR_WINDOW:
            return registers.win_start | (registers.win_log2 << 16)
        if addr == ADDR_SEARCH:
            return registers.frames_log2 | (registers.loss_frames << 8) | (registers.thresh << 16)
        if addr == ADDR_DELAY:
            return registers.base
        if addr == ADDR_SYMBOL:
            return registers.sym_len
        if addr == ADDR_STATUS:
            return self.status_word()
        if addr == ADDR_TIMING:
            return self.timing
        if addr == ADDR_APPLIED:
            return self.resampler.delay & 0xFFFF
        if addr == ADDR_MEM_SEL:
            return registers.index | (registers.memory << 12)
        if addr == ADDR_MEM_DATA:
            if registers.memory == 0:
                return self.accumulator.memory[registers.index]
            return self.resampler.buffer[registers.index >> 2][registers.index & 3]
        if ADDR_COEF_A <= addr < ADDR_COEF_A + 64:
            return self.coef_a[addr - ADDR_COEF_A]
        if ADDR_COEF_B <= addr < ADDR_COEF_B + 64:
            return self.coef_b[addr - ADDR_COEF_B]
        if ADDR_PREAMBLE <= addr < ADDR_PREAMBLE + 512:
            offset = addr - ADDR_PREAMBLE
            return self.preamble_memory.read_lane(offset >> 3, offset & 7)
        return 0

    def memory_key(self, addr):
        if addr == ADDR_STATUS:
            return 'status'
        if addr == ADDR_TIMING:
            return 'timing'
        if addr == ADDR_APPLIED:
            return 'applied'
        if addr == ADDR_MEM_DATA:
            if self.registers.memory == 0:
                return ('energy', self.registers.index)
            return ('delay', self.registers.index >> 2)
        return None

    def write_register(self, addr, data):
        registers = self.registers
        if addr == ADDR_CTRL:
            was_enabled = registers.enable
            old_preamble = registers.preamble
            registers.enable = data & 1
            registers.preamble = (data >> 8) & 0x1F
            if 'preamble_immediate' in self.variant and registers.preamble != old_preamble:
                self.correlator.load_taps(*self.preamble_memory.taps(registers.preamble))
            if registers.enable and not was_enabled:
                self.enable_rise()
            elif was_enabled and not registers.enable:
                self.enable_fall()
        elif addr == ADDR_INPUT:
            registers.round_shift = data & 0xF
        elif addr == ADDR_WINDOW:
            registers.win_start = data & 0xFFF
            registers.win_log2 = (data >> 16) & 0xF
        elif addr == ADDR_SEARCH:
            registers.frames_log2 = data & 0x7
            registers.loss_frames = (data >> 8) & 0xF
            registers.thresh = (data >> 16) & 0xFF
        elif addr == ADDR_DELAY:
            registers.base = data & 0x1FFF
        elif addr == ADDR_SYMBOL:
            registers.sym_len = data & 0xFFF
        elif addr == ADDR_STATUS:
            if data & (1 << 8):
                registers.range = 0
            if data & (1 << 9):
                registers.host_error = 0
            if data & (1 << 10):
                registers.void = 0
            if data & (1 << 11):
                registers.unlock = 0
        elif addr == ADDR_MEM_SEL:
            registers.index = data & 0xFFF
            registers.memory = (data >> 12) & 1
        elif addr == ADDR_MEM_DATA:
            if registers.enable:
                registers.host_error = 1
            elif registers.memory == 0:
                self.accumulator.memory[registers.index] = data & 0xFFFFFFFF
            else:
                self.resampler.host_write(registers.index >> 2, registers.index & 3, data & 0xFFFFFFFF)
        elif ADDR_COEF_A <= addr < ADDR_COEF_A + 64:
            self.coef_a[addr - ADDR_COEF_A] = data & 0x1FFFFF
        elif ADDR_COEF_B <= addr < ADDR_COEF_B + 64:
            self.coef_b[addr - ADDR_COEF_B] = data & 0x1FFFFF
        elif ADDR_PREAMBLE <= addr < ADDR_PREAMBLE + 512:
            offset = addr - ADDR_PREAMBLE
            self.preamble_memory.write_lane(offset >> 3, offset & 7, data)

    def enable_rise(self):
        self.running = True
        self.tracking = False
        self.set_locked(False)
        self.set_aligned(False)
        self.frame = None
        self.set_delay(64, self.phase_taps(0))
        self.restart('ENABLE rise')

    def enable_fall(self):
        if self.pending is not None:
            raise ModelError('cycle %d: ENABLE falls while a delay waits to be applied' % self.cycle)
        if self.frame is not None and not self.frame.ended:
            raise ModelError('cycle %d: ENABLE falls inside a frame window' % self.cycle)
        self.running = False
        self.frame = None
        self.tracking = False
        self.set_locked(False)
        self.set_aligned(False)

    # Resets

    def apply_reset(self, which):
        if which == 0:
            before_status = self.status_word()
            before_timing = self.timing
            before_delay = self.resampler.delay
            self.core_reset()
            self.note_change('status', before_status, self.status_word())
            self.note_change('timing', before_timing, self.timing)
            self.note_change('applied', before_delay, self.resampler.delay)
            self.result.events['restart'].append(self.cycle)
        elif which == 2:
            if self.running:
                self.restart('rst_dfe_n')

    # Samples

    def take_sample(self, slot, data):
        if not self.running:
            return
        if self.waiting and not slot:
            return
        registers = self.registers
        if slot:
            self.waiting = False
            self.start_frame()
        else:
            self.n = min(self.n + 1, 65535)
        self.result.processed += 1
        self.result.events['sample'].append(self.cycle)

        values_i, values_q = unpack_sample(data)
        round_i = round_vector(values_i, registers.round_shift)
        round_q = round_vector(values_q, registers.round_shift)
        corr_i, corr_q = self.correlator.push(round_i, round_q)
        _, windowed = self.energy_window.push(corr_i, corr_q)

        if self.pending is not None:
            self.pending['count'] -= 1
            if self.pending['count'] == 0:
                self.apply_pending()

        frame = self.frame
        if frame is not None and not frame.ended:
            position = frame.position_of(self.n)
            if -1 <= position < frame.size:
                self.accumulate(frame, position, windowed)
                if position == frame.size - 1:
                    frame.ended = True
                    self.result.events['end_guard'].append(self.cycle)
                    self.evaluate(frame)

        slot_index = self.resampler.write(values_i, values_q)
        self.note_delay_write(slot_index)
        clear = self.n == registers.win_start + registers.base
        if clear:
            self.result.events['symbol_clear'].append(self.cycle)
        symbol_start = self.resampler.step_symbol(clear, registers.sym_len)
        if self.align_window is not None:
            self.align_window['count'] -= 1
            if symbol_start and self.strict:
                raise ModelError('cycle %d: symbol start within %d samples after an end guard that '
                                 'changes the alignment' % (self.cycle, APPLY_AFTER))
            if self.align_window['count'] == 0:
                self.align_window = None
        outputs = self.resampler.output()
        if outputs is not None:
            symbol = symbol_start and self.aligned
            for flags, word in east_transfers(outputs, symbol):
                self.result.transfers.append((flags, word))

    def note_delay_write(self, slot):
        self.result.changes[('delay', slot)].append((self.cycle, 0xFFFFFFFF))

    def start_frame(self):
        registers = self.registers
        self.void_frame('slot marker before the end guard')
        self.n = 0
        self.result.events['marker'].append(self.cycle)
        self.correlator.load_taps(*self.preamble_memory.taps(registers.preamble))
        first_position = 0
        if self.tracking:
            size = 1 << registers.win_log2
            first_position = min(max((self.in_use >> 6) - 16, 0), size - 32)
        self.frame = Frame(self.cycle, registers.win_start, registers.win_log2, registers.frames_log2,
                           self.tracking, first_position)

    def accumulate(self, frame, position, windowed):
        if frame.tracking:
            value = windowed
        elif position < 0 and 'minus1_last_frame' in self.variant:
            value = windowed
            self.accumulator.before_start = windowed
        else:
            first = self.accumulated == 0
            before = self.accumulator.memory[position] if position >= 0 else None
            value = self.accumulator.accumulate(position, windowed, first)
            if position >= 0:
                old = before if before is not None else 0
                if old != value:
                    self.result.changes[('energy', position)].append((self.cycle, old ^ value))
        frame.energies[position + 1] = value

    # Evaluation

    def evaluate(self, frame):
        registers = self.registers
        if not frame.tracking:
            frames = 1 << frame.frames_log2
            if self.accumulated < frames - 1:
                self.accumulated += 1
                return
            self.accumulated = 0
        found = evaluate_window(frame.energies, self.variant)
        t64 = found['t64'] + 64 * frame.first_position
        if frame.tracking:
            frames_log2 = 0 if 'unscaled_track' in self.variant else frame.frames_log2
            passed = lock_test(found['peak_value'], self.held_total, frame.win_log2, frames_log2,
                               registers.thresh)
        else:
            passed = lock_test(found['peak_value'], found['total'], frame.win_log2, 0, registers.thresh)
        was_aligned = self.aligned
        reported = t64
        if passed:
            if not frame.tracking:
                self.held_total = found['total']
            self.tracking = True
            self.set_locked(True)
            self.misses = 0
            self.in_use = t64
            self.apply_timing(t64)
        elif frame.tracking:
            self.misses += 1
            reported = self.in_use
            if self.misses >= registers.loss_frames:
                self.tracking = False
                self.set_locked(False)
                self.set_aligned(False)
                self.set_status('unlock', 1)
                self.result.events['unlock'].append(self.cycle)
                self.accumulated = 0
        else:
            self.set_locked(False)
        if self.aligned != was_aligned or (self.pending is not None and self.pending['locked'] and not was_aligned):
            self.align_window = {'count': APPLY_AFTER + 1}
        word = timing_word(reported, self.sequence)
        self.set_timing(word)
        self.sequence = (self.sequence + 1) % 64
        self.result.strobes.append((self.cycle, word, int(self.locked)))
        scale = frame.win_log2 + 4 + (frame.frames_log2 if frame.tracking else 0)
        total = self.held_total if frame.tracking else found['total']
        found['level'] = (found['peak_value'] << scale) / max(total, 1)
        found.update({'cycle': self.cycle, 'tracking': frame.tracking, 'passed': passed, 't64': t64,
                      'reported': reported, 'first_position': frame.first_position,
                      'held_total': self.held_total})
        self.result.evaluations.append(found)

    def apply_timing(self, t64):
        delay = delay_for(self.registers.base, t64)
        if delay_in_range(delay):
            self.pending = {'count': APPLY_AFTER, 'delay': delay, 'locked': True}
        else:
            self.set_status('range', 1)
            self.result.events['range'].append(self.cycle)

    def apply_pending(self):
        delay = self.pending['delay']
        self.set_delay(delay, self.phase_taps(delay & 63))
        if self.pending['locked'] and self.locked:
            self.set_aligned(True)
        self.pending = None
        self.result.events['apply'].append(self.cycle)

    # Run

    def run(self, samples, host_ops=(), resets=()):
        """samples: list of (valid, slot, data) per clk_dfe cycle."""
        schedule_ops(host_ops)
        ops_by_cycle = defaultdict(list)
        for op in host_ops:
            ops_by_cycle[op.at].append(op)
        resets_by_cycle = defaultdict(list)
        for event in resets:
            resets_by_cycle[event.at].append(event)
        last = max([len(samples)] + [op.end + 1 for op in host_ops] + [event.end + 1 for event in resets])
        for cycle in range(last):
            self.cycle = cycle
            for event in resets_by_cycle.get(cycle, ()):
                self.apply_reset(event.which)
            for op in ops_by_cycle.get(cycle, ()):
                self.host_op(op)
            if cycle < len(samples):
                valid, slot, data = samples[cycle]
                if valid and slot:
                    self.result.events['slot_line'].append(cycle)
                if valid:
                    self.take_sample(slot, data)
        return self.result

    def host_op(self, op):
        if op.op == OP_WRITE:
            self.check_write(op)
            self.host_active = True
            self.write_register(op.addr, op.data)
            self.host_active = False
        else:
            op.key = self.memory_key(op.addr)
            value = self.read_register(op.addr)
            if value is None:
                if op.op == OP_READ_CHECK and op.mask:
                    raise ModelError('cycle %d: checked read of unknown SRAM content at 0x%03x' % (op.at, op.addr))
                value = 0
            if op.op == OP_READ_CHECK:
                op.data = value
            op.read_value = value

    def check_write(self, op):
        registers = self.registers
        if op.addr == ADDR_CTRL:
            if (op.data & 1) != registers.enable:
                op.sensitive = ('slot_line', 'end_guard', 'apply')
            elif ((op.data >> 8) & 0x1F) != registers.preamble and registers.enable:
                op.sensitive = ('slot_line',)
        elif op.addr in (ADDR_WINDOW, ADDR_SEARCH) and registers.enable:
            if self.read_register(op.addr) != op.data & (0xF0FFF if op.addr == ADDR_WINDOW else 0xFF0F07):
                if self.frame is not None and not self.frame.ended:
                    raise ModelError('cycle %d: WINDOW or SEARCH changed inside a frame window' % op.at)
                op.sensitive = ('slot_line', 'end_guard')
        elif op.addr in (ADDR_INPUT, ADDR_SYMBOL) and registers.enable:
            if self.read_register(op.addr) != op.data & (0xF if op.addr == ADDR_INPUT else 0xFFF):
                op.sensitive = ('sample',)
        elif op.addr == ADDR_DELAY and registers.enable and (op.data & 0x1FFF) != registers.base:
            op.sensitive = ('end_guard', 'apply', 'symbol_clear')
        elif ADDR_COEF_A <= op.addr < ADDR_PREAMBLE and registers.enable:
            op.sensitive = ('apply',)
        elif ADDR_PREAMBLE <= op.addr < ADDR_PREAMBLE + 512 and registers.enable:
            op.sensitive = ('slot_line',)
        elif op.addr == ADDR_STATUS and op.data & (1 << 11):
            op.sensitive = ('unlock',)


def schedule_ops(host_ops):
    """Give every op the latest cycle by which it is assumed done."""
    previous_end = 0
    previous_at = 0
    for op in host_ops:
        if op.at < previous_at:
            raise ModelError('host ops are not in time order at cycle %d' % op.at)
        op.start_max = max(op.at, previous_end)
        op.end = op.start_max + CYCLES_PER_OP
        previous_end = op.end
        previous_at = op.at


def steady_under_reset(op):
    """A read of a value that no reset changes, which may overlap a reset of the core or of the port."""
    if op.op not in (OP_READ_CHECK, OP_READ):
        return False
    return op.addr == ADDR_ID or ADDR_COEF_A <= op.addr < ADDR_PREAMBLE + 512


def check_timing_rules(result, host_ops, resets):
    """Raise when an outcome would depend on where in its window an op or reset falls."""
    events = result.events
    sorted_events = {name: sorted(c if isinstance(c, int) else c[0] for c in cycles)
                     for name, cycles in events.items()}

    def near(name, low, high):
        cycles = sorted_events.get(name, [])
        index = bisect.bisect_left(cycles, low)
        return index < len(cycles) and cycles[index] <= high

    problems = []
    for op in host_ops:
        for name in getattr(op, 'sensitive', ()):
            if near(name, op.at - MARGIN, op.end + MARGIN):
                problems.append('op at %d (0x%03x <= %08x) within %d cycles of a %s' %
                                (op.at, op.addr, op.data, MARGIN, name))
        if op.op in (OP_READ_CHECK,) and op.key is not None and op.mask:
            for cycle, bits in result.changes.get(op.key, []):
                if op.at - SAFETY <= cycle <= op.end + SAFETY and bits & op.mask:
                    problems.append('read at %d of 0x%03x (%s) changes at %d' % (op.at, op.addr, op.key, cycle))
                    break
        for event in resets:
            overlaps = op.at < event.end and op.end >= event.at - SAFETY
            if event.which in (0, 3) and overlaps and not steady_under_reset(op):
                problems.append('op at %d overlaps %s at %d' % (op.at, RESET_NAMES[event.which], event.at))
    for event in resets:
        if event.which in (0, 2) and near('slot_line', event.at - SAFETY, event.end + MARGIN):
            problems.append('slot marker within %d cycles of %s at %d' % (MARGIN, RESET_NAMES[event.which], event.at))
        if event.which in (0, 2) and near('sample', event.at - SAFETY, event.at - 1):
            problems.append('sample in flight at %s at %d' % (RESET_NAMES[event.which], event.at))
    if problems:
        raise ModelError('timing rules broken:\n  ' + '\n  '.join(problems))


def simulate(samples, host_ops=(), resets=(), variant=frozenset(), check=True):
    model = DlsyncModel(variant, strict=check)
    result = model.run(samples, host_ops, resets)
    if check:
        check_timing_rules(result, host_ops, resets)
    result.model = model
    return result

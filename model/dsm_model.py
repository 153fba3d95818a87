# Canastero-DSM bit-exact block model

from dataclasses import dataclass, field

import numpy as np

FRACTION_BITS = 14
STATE_BITS = 20
SET_BITS = 18
INPUT_BITS = 10
EXPANDER_FRACTION_BITS = 24
HB_LENGTH = 23
HS_LENGTH = 15
R2_RESET = 0x3FFC
GAIN_RESET = 0x8000
YLIMIT_RESET = 0x80000
RAMP_PERIOD = 1024
RAMP_STEP = 4
RESTART_DELAY = 8
LFSR_SEED = 0x5A5A5A
LFSR_MASK = (1 << 23) - 1
DITHER_MASK = (1 << 21) - 1
SLOT_BITS = 1024
SLOT_WORDS = 4
MAX_BANDS = 5
RATE_A = 0
RATE_B = 1


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_word(word):
    return tuple(to_signed(word >> (16 * index), 16) for index in range(4))


def pack_word(c1, c2, g1, g2):
    word = 0
    for index, value in enumerate((c1, c2, g1, g2)):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def lfsr_step(state):
    feedback = ((state >> 22) ^ (state >> 17)) & 1
    return ((state << 1) | feedback) & LFSR_MASK


def lfsr_block(state):
    """Advance eight steps at once, which works because no feedback bit of the eight depends on another."""
    return ((state << 8) | (((state >> 15) ^ (state >> 10)) & 0xFF)) & LFSR_MASK


# Taps and expander

def taps(base, r2):
    c1, c2, g1, g2 = base
    alpha1 = rnd(g1 * c1, 14)
    alpha2 = rnd(g2 * c2, 14)
    beta1 = -rnd(r2 * (g1 * ((1 << 15) - g1)), 28)
    beta2 = -rnd(r2 * (g2 * ((1 << 15) - g2)), 28)
    return alpha1, beta1, alpha2, beta2


def tap_matrices(base, r2):
    """Return A, B and C of the sample step as floats, exact for the integer taps."""
    c1, c2, _, _ = base
    alpha1, beta1, alpha2, beta2 = taps(base, r2)
    scale = float(1 << FRACTION_BITS)
    a_matrix = np.array([
        [c1 / scale, -r2 / scale, 0.0, 0.0],
        [1.0, 0.0, 0.0, 0.0],
        [alpha1 / scale, beta1 / scale, c2 / scale, -r2 / scale],
        [0.0, 0.0, 1.0, 0.0],
    ])
    b_vector = np.array([1.0, 0.0, 1.0, 0.0])
    c_vector = np.array([alpha1, beta1, alpha2, beta2]) / scale
    return a_matrix, b_vector, c_vector


@dataclass
class DerivedSet:
    base: tuple
    r2: int
    taps: tuple
    m: np.ndarray
    eu: np.ndarray
    ev: np.ndarray
    pm: np.ndarray
    hb: np.ndarray
    clamps: int
    extra_bits: int = 0

    def spectral_radius(self):
        """Largest eigenvalue magnitude of the stored M, from its two diagonal blocks."""
        radius = 0.0
        for first in (0, 2):
            block = self.m[first:first + 2, first:first + 2].astype(float) / (1 << (FRACTION_BITS + self.extra_bits))
            radius = max(radius, float(np.max(np.abs(np.linalg.eigvals(block)))))
        return radius

    def block_determinants(self):
        """Determinants of the two diagonal blocks of M as integers with twice M's fraction bits."""
        result = []
        for first in (0, 2):
            m = [[int(self.m[first + i, first + j]) for j in range(2)] for i in range(2)]
            result.append(m[0][0] * m[1][1] - m[0][1] * m[1][0])
        return result


class _Expander:
    def __init__(self, base, r2, extra_bits=0):
        self.extra_bits = extra_bits
        self.c1, self.c2, _, _ = base
        self.r2 = r2
        self.alpha1, self.beta1, self.alpha2, self.beta2 = taps(base, r2)
        self.clamps = 0

    def output(self, state):
        a, a1, b, b1 = state
        return (rnd(self.alpha1 * a, 14) + rnd(self.beta1 * a1, 14)
                + rnd(self.alpha2 * b, 14) + rnd(self.beta2 * b1, 14))

    def step(self, state):
        a, a1, b, b1 = state
        a_next = rnd(self.c1 * a, 14) - rnd(self.r2 * a1, 14)
        b_next = (rnd(self.c2 * b, 14) - rnd(self.r2 * b1, 14)
                  + rnd(self.alpha1 * a, 14) + rnd(self.beta1 * a1, 14))
        return (a_next, a, b_next, b)

    def store(self, value, shift):
        shift -= self.extra_bits
        rounded = rnd(value, shift)
        stored = saturate(rounded, SET_BITS + self.extra_bits)
        if stored != rounded:
            self.clamps += 1
        return stored


def expand(base, r2, extra_bits=0):
    """Compute the derived set of one band with the expander's integer algorithm.

    A nonzero extra_bits widens every stored format by that many fraction
    bits. The studies use it to show that an effect scales with the rounding.
    """
    expander = _Expander(base, r2, extra_bits)
    unit = 1 << EXPANDER_FRACTION_BITS
    m = np.zeros((4, 4), dtype=np.int64)
    pm = np.zeros((4, 4), dtype=np.int64)
    eu = np.zeros((8, 4), dtype=np.int64)
    ev = np.zeros((8, 4), dtype=np.int64)
    hb = np.zeros(HB_LENGTH + 1, dtype=np.int64)

    # Expand M and PM
    for column in range(4):
        state = [0, 0, 0, 0]
        state[column] = unit
        state = tuple(state)
        for step in range(1, 12):
            state = expander.step(state)
            if step == 8:
                for row in range(4):
                    m[row, column] = expander.store(state[row], 10)
            if step >= 8:
                pm[step - 8, column] = expander.store(expander.output(state), 7)

    # Expand EU, EV and HB
    state = (unit, 0, unit, 0)
    for row in range(4):
        eu[0, row] = expander.store(state[row], 10)
    hb[1] = expander.store(expander.output(state), 7)
    for step in range(1, HB_LENGTH):
        state = expander.step(state)
        if step <= 7:
            for row in range(4):
                eu[step, row] = expander.store(state[row], 10)
        if 12 <= step <= 19:
            for row in range(4):
                ev[step - 12, row] = expander.store(state[row], 10)
        hb[step + 1] = expander.store(expander.output(state), 7)

    return DerivedSet(tuple(base), r2, taps(base, r2), m, eu, ev, pm, hb, expander.clamps, extra_bits)


def ramp_next(live, target, step=RAMP_STEP):
    return tuple(value + max(-step, min(step, goal - value)) for value, goal in zip(live, target))


# Block results

@dataclass
class BlockResult:
    block: int
    u: tuple
    decisions: tuple
    y: tuple
    x: np.ndarray = None
    z: np.ndarray = None
    event: bool = False
    clamp: bool = False
    restarted: bool = False
    swapped: bool = False
    ramp_done: bool = False
    underrun: bool = False

    @property
    def ser_data(self):
        return sum(1 << j for j, v in enumerate(self.decisions) if v > 0)


@dataclass
class Registers:
    gain: int = GAIN_RESET
    r2: int = R2_RESET
    ylimit: int = YLIMIT_RESET
    dither: bool = False
    band_enable: int = (1 << MAX_BANDS) - 1
    positions: list = field(default_factory=lambda: [[0] * MAX_BANDS, [0] * MAX_BANDS])
    plan: list = field(default_factory=lambda: [0, 0])


class Modulator:
    """Bit-exact model of the block-form loop with its input stage, ramps and switches."""

    def __init__(self, num_bands=4, tables=None, ramp_step=RAMP_STEP):
        if not 2 <= num_bands <= MAX_BANDS:
            raise ValueError("NUM_BANDS must be 2 to 5")
        self.num_bands = num_bands
        self.ramp_step = ramp_step
        self.tables = [[[0] * 256 for _ in range(2)] for _ in range(num_bands)]
        if tables is not None:
            for band in range(num_bands):
                for bank in range(2):
                    self.tables[band][bank] = list(tables[bank])
        self.registers = Registers()
        self.registers.band_enable = (1 << num_bands) - 1
        self.rate = RATE_A
        self.running = False
        self.same_rate = False
        self.snapshot = [[0] * 16 for _ in range(2)]
        self.slot_valid = [[False] * 16 for _ in range(2)]
        self.sat_count = 0
        self.underrun_count = 0
        self.saturation_flag = False
        self.ramp_flag = False
        self.block = 0

    # Table and register access

    def write_table(self, band, bank, position, word):
        self.tables[band][bank][position] = word & ((1 << 64) - 1)

    def load_tables(self, bank, words, bands=None):
        for band in range(self.num_bands) if bands is None else bands:
            self.tables[band][bank] = list(words)

    def set_position(self, band, rate, position):
        self.registers.positions[rate][band] = position

    # Loop start and stop

    def start(self):
        registers = self.registers
        self.running = True
        self.block = 0
        self.sat_count = 0
        self.underrun_count = 0
        self.lfsr = [LFSR_SEED + lane for lane in range(4)]
        self._latch_configuration()
        self.live_base = [None] * self.num_bands
        for band in range(self.num_bands):
            position = registers.positions[self.rate][band]
            self.live_base[band] = unpack_word(self.tables[band][self.rate][position])
        self._build_live_sets()
        self._clear_history()
        self.ramp_target = [None] * self.num_bands
        self.ramp_period = [None] * self.num_bands
        self.pending_step = [None] * self.num_bands
        self.swap_block = None
        self.restart_block = None

    def stop(self):
        self.running = False

    def _latch_configuration(self):
        registers = self.registers
        self.gain = registers.gain & 0xFFFF
        self.r2 = to_signed(registers.r2, 16)
        self.ylimit = registers.ylimit & 0xFFFFFF
        self.dither = bool(registers.dither)
        self.enabled = [band for band in range(self.num_bands) if (registers.band_enable >> band) & 1]

    def _build_live_sets(self):
        self.live_set = [expand(self.live_base[band], self.r2) for band in range(self.num_bands)]
        self._stack_sets()

    def _stack_sets(self):
        sets = [self.live_set[band] for band in self.enabled]
        count = len(sets)

        # Stack state and history weights
        self.state_weights = np.zeros((count, 8, 4), dtype=np.int64)
        self.history_weights = np.zeros((count, 8, 16), dtype=np.int64)
        for index, s in enumerate(sets):
            self.state_weights[index, :4, :] = s.m
            self.state_weights[index, 4:, :] = s.pm
            self.history_weights[index, :4, :8] = s.eu.T * 32
            self.history_weights[index, :4, 8:] = -(s.ev.T << 14)
            for j in range(4):
                self.history_weights[index, 4 + j, 8:] = -(s.hb[j + 13:j + 21] << 14)
        hs = np.zeros(HS_LENGTH + 1, dtype=np.int64)
        for s in sets:
            hs[1:] += s.hb[1:HS_LENGTH + 1]
        self.hs = hs
        self.hs_list = hs.tolist()

        # Arrange HS by history window
        self.hs_u = np.zeros((4, 12), dtype=np.int64)
        self.hs_v = np.zeros((4, 20), dtype=np.int64)
        for j in range(4):
            for lag in range(1, 9 + j):
                self.hs_u[j, 8 + j - lag] = hs[lag]
            for lag in range(j + 1, 13 + j):
                self.hs_v[j, 20 + j - lag] = hs[lag]

    def _clear_history(self):
        self.u_history = np.zeros(12, dtype=np.int64)
        self.v_history = np.zeros(24, dtype=np.int64)
        self.x_history = [np.zeros((self.num_bands, 4), dtype=np.int64) for _ in range(2)]

    def use_live_set(self, band, derived):
        """Replace the live derived set of one band, which the studies use to inject faults."""
        self.live_set[band] = derived
        self._stack_sets()

    # Retune and ramp

    def retune(self, band, position):
        """Write the running rate's position of CARRIER[band], which requests a ramp while the loop runs."""
        self.registers.positions[self.rate][band] = position
        if not self.running:
            return
        self.ramp_target[band] = unpack_word(self.tables[band][self.rate][position])
        self.ramp_period[band] = self.block // RAMP_PERIOD

    def ramp_busy(self):
        return self.running and any(target is not None for target in self.ramp_target)

    def _ramp_boundary(self, block):
        swapped = False
        done = False
        if self.swap_block == block:
            for band in range(self.num_bands):
                if self.pending_step[band] is not None:
                    self.live_base[band] = self.pending_step[band]
                    self.live_set[band] = expand(self.live_base[band], self.r2)
                    self.pending_step[band] = None
            self._stack_sets()
            self.swap_block = None
            swapped = True
        if block % RAMP_PERIOD:
            return swapped, done
        period = block // RAMP_PERIOD
        for band in range(self.num_bands):
            target = self.ramp_target[band]
            if target is None or self.ramp_period[band] >= period:
                continue
            if self.live_base[band] == target:
                self.ramp_target[band] = None
                done = True
                continue
            self.pending_step[band] = ramp_next(self.live_base[band], target, self.ramp_step)
            self.swap_block = block + RAMP_PERIOD
        return swapped, done

    def _ramp_finished(self):
        done = False
        for band in range(self.num_bands):
            if self.ramp_target[band] is not None and self.live_base[band] == self.ramp_target[band] \
                    and self.pending_step[band] is None:
                self.ramp_target[band] = None
                done = True
        return done

    # Input stage

    def _input_block(self, samples):
        if samples is None:
            self.underrun_count = min(self.underrun_count + 1, (1 << 32) - 1)
            return [0, 0, 0, 0]
        u = []
        for lane in range(4):
            sample = to_signed(samples[lane], 16)
            product = sample * self.gain
            dither = self.lfsr[lane] & DITHER_MASK if self.dither else 1 << 20
            u.append(saturate((product + dither) >> 21, INPUT_BITS))
            self.lfsr[lane] = lfsr_block(self.lfsr[lane])
        return u

    # Block step

    def step(self, samples=None, record=True):
        """Process one block of four 16-bit samples, or a zero block where samples is None."""
        if not self.running:
            raise RuntimeError("the loop is not running")
        block = self.block
        swapped, ramp_done = self._ramp_boundary(block)
        if swapped and self._ramp_finished():
            ramp_done = True
        if ramp_done:
            self.ramp_flag = True

        # Restart cold
        restarted = self.restart_block == block
        if restarted:
            self._clear_history()
            self.restart_block = None

        # Shift history, take input
        u_history = self.u_history
        v_history = self.v_history
        u_history[:8] = u_history[4:]
        v_history[:20] = v_history[4:]
        v_history[20:] = 0
        u_block = self._input_block(samples)
        u_history[8:] = u_block

        # Update the band states
        enabled = self.enabled
        x_old = self.x_history[0][enabled]
        history = np.concatenate((u_history[7::-1], v_history[7::-1]))
        sums = np.matmul(self.state_weights, x_old[:, :, None])[:, :, 0] + self.history_weights @ history
        rounded = (sums + (1 << 13)) >> 14
        limit = 1 << (STATE_BITS - 1)
        clamp = bool(rounded.max(initial=0) >= limit or rounded.min(initial=0) < -limit)
        if clamp:
            rounded = np.minimum(np.maximum(rounded, -limit), limit - 1)
        x_new = rounded[:, :4]
        z_new = rounded[:, 4:]
        x_all = np.zeros((self.num_bands, 4), dtype=np.int64)
        x_all[enabled] = x_new
        z_all = np.zeros((self.num_bands, 4), dtype=np.int64)
        z_all[enabled] = z_new
        self.x_history = [self.x_history[1], x_all]

        # Decide the four samples
        input_terms = self.hs_u @ u_history
        base = (256 * u_history[8:] + z_new.sum(axis=0)
                + ((input_terms + 256) >> 9) - self.hs_v @ v_history[:20])
        hs = self.hs_list
        y_values = base.tolist()
        decisions = []
        for j in range(4):
            y = y_values[j]
            for lag in range(1, j + 1):
                y -= hs[lag] * decisions[j - lag]
            y_values[j] = y
            decisions.append(1 if y >= 0 else -1)
        v_history[20:] = decisions

        # Monitor saturation
        event = clamp or any(abs(y) > self.ylimit for y in y_values)
        if event:
            self.sat_count = min(self.sat_count + 1, 0xFFFF)
            self.saturation_flag = True
            pending = self.restart_block is not None and block < self.restart_block
            if not pending:
                self.restart_block = block + RESTART_DELAY

        self.block += 1
        return BlockResult(block, tuple(u_block), tuple(decisions), tuple(y_values),
                           x_all if record else None, z_all if record else None,
                           event, clamp, restarted, swapped, ramp_done, samples is None)

    def run(self, blocks, record=True):
        return [self.step(samples, record) for samples in blocks]

    # Snapshot slot

    def slot_vector(self):
        """Pack the history after the last block into the 1,024-bit slot vector."""
        vector = 0
        x_previous, x_last = self.x_history
        for band in range(self.num_bands):
            for i in range(4):
                vector |= (int(x_previous[band, i]) & 0xFFFFF) << (160 * band + 20 * i)
                vector |= (int(x_last[band, i]) & 0xFFFFF) << (160 * band + 80 + 20 * i)
        for t in range(8):
            vector |= (int(self.u_history[4 + t]) & 0x3FF) << (800 + 10 * t)
        for index in range(5):
            for j in range(4):
                if self.v_history[4 + 4 * index + j] > 0:
                    vector |= 1 << (880 + 4 * index + j)
        return vector

    def _restore(self, vector):
        self._clear_history()
        for band in range(self.num_bands):
            for i in range(4):
                self.x_history[0][band, i] = to_signed(vector >> (160 * band + 20 * i), 20)
                self.x_history[1][band, i] = to_signed(vector >> (160 * band + 80 + 20 * i), 20)
        for band in range(self.num_bands):
            if band not in self.enabled:
                self.x_history[0][band] = 0
                self.x_history[1][band] = 0
        for t in range(8):
            self.u_history[4 + t] = to_signed(vector >> (800 + 10 * t), 10)
        for index in range(5):
            for j in range(4):
                bit = (vector >> (880 + 4 * index + j)) & 1
                self.v_history[4 + 4 * index + j] = 1 if bit else -1

    # Rate switch

    def switch(self, target_rate):
        """Run the rate switch between blocks and return 'same', 'idle', 'resume' or 'cold'."""
        if target_rate == self.rate:
            self.same_rate = True
            return "same"
        self.same_rate = False
        if not self.running:
            self.rate = target_rate
            return "idle"
        if self.ramp_busy():
            raise RuntimeError("a switch waits until the ramp ends; run blocks first")

        # Save the running rate's slot
        plan = self.registers.plan[self.rate] & 0xF
        self.slot_valid[self.rate][plan] = False
        self.snapshot[self.rate][plan] = self.slot_vector()
        self.slot_valid[self.rate][plan] = True

        # Load the target rate's sets
        self.rate = target_rate
        self._latch_configuration()
        for band in range(self.num_bands):
            position = self.registers.positions[self.rate][band]
            self.live_base[band] = unpack_word(self.tables[band][self.rate][position])
        self._build_live_sets()
        self.pending_step = [None] * self.num_bands
        self.swap_block = None
        self.restart_block = None

        # Restore or restart cold
        plan = self.registers.plan[self.rate] & 0xF
        if self.slot_valid[self.rate][plan]:
            self._restore(self.snapshot[self.rate][plan])
            return "resume"
        self._clear_history()
        return "cold"

    def reset(self):
        """Clear the registers, slot valid bits, counters and flags as a core reset does, keeping the tables."""
        self.registers = Registers()
        self.registers.band_enable = (1 << self.num_bands) - 1
        self.running = False
        self.rate = RATE_A
        self.slot_valid = [[False] * 16 for _ in range(2)]
        self.sat_count = 0
        self.underrun_count = 0
        self.saturation_flag = False
        self.ramp_flag = False
        self.same_rate = False


def slot_words(vector):
    """Split a slot vector into its four 256-bit words."""
    return [(vector >> (256 * word)) & ((1 << 256) - 1) for word in range(SLOT_WORDS)]


def tone_samples(frequencies_hz, amplitudes, sample_hz, count, phase=0.0):
    """Return 16-bit two's complement samples of a sum of tones, rounded to nearest."""
    n = np.arange(count)
    signal = np.zeros(count)
    for index, (frequency, amplitude) in enumerate(zip(frequencies_hz, amplitudes)):
        signal += amplitude * np.sin(2.0 * np.pi * frequency / sample_hz * n + phase + 1.3 * index)
    codes = np.floor(signal * 32767.0 + 0.5).astype(np.int64)
    codes = np.clip(codes, -32768, 32767)
    return codes & 0xFFFF


def sample_blocks(samples):
    """Group a sample sequence into blocks of four."""
    count = len(samples) // 4
    return [tuple(int(s) for s in samples[4 * k:4 * k + 4]) for k in range(count)]

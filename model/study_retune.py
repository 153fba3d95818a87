# Retune residue study

import argparse
import bisect
import itertools
import os
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np  # noqa: E402

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)
import dsm_model  # noqa: E402
import float_model  # noqa: E402
import tables  # noqa: E402

POSITIONS = (50, 133, 208, 250)
RETUNE_BAND = 1
RETUNE_POSITIONS = 4
AMPLITUDE = 0.15
TONE_OFFSET_HZ = 1.1e6
SETTLE_PERIODS = 64
REQUEST_OFFSET = 100
TAIL_BLOCKS = 8192
ROUNDING_FACTOR = 2.0
ENVELOPE_BLOCKS = 32768
SCALE_X = float(1 << 14)
SCALE_Y = float(1 << 17)


class Schedule:
    """Per-sample coefficient sets of one band, each taking effect from its switch sample."""

    def __init__(self, initial_base, r2):
        self.r2 = r2
        self.starts = [0]
        self.bases = [tuple(initial_base)]
        self.powers = {}

    def add(self, sample, base):
        self.starts.append(sample)
        self.bases.append(tuple(base))

    def index_at(self, sample):
        return bisect.bisect_right(self.starts, sample) - 1

    def power(self, base, count):
        key = (base, count)
        if key not in self.powers:
            a_matrix, _, _ = dsm_model.tap_matrices(base, self.r2)
            self.powers[key] = np.linalg.matrix_power(a_matrix, count)
        return self.powers[key]

    def product(self, first, last):
        """Propagator of the samples first to last - 1, applied in time order."""
        result = np.eye(4)
        sample = first
        while sample < last:
            index = self.index_at(sample)
            end = self.starts[index + 1] if index + 1 < len(self.starts) else last
            end = min(end, last)
            result = self.power(self.bases[index], end - sample) @ result
            sample = end
        return result


def input_vector():
    return np.array([1.0, 0.0, 1.0, 0.0])


def run_bit_exact(rate, ramp_step, log):
    bank = 0 if rate == "a" else 1
    sample_hz = tables.RATE_SAMPLE_HZ[rate]
    modulator = dsm_model.Modulator(4, ramp_step=ramp_step)
    modulator.load_tables(bank, tables.reference_table(rate))
    modulator.rate = bank
    for band, position in enumerate(POSITIONS):
        modulator.set_position(band, bank, position)
    modulator.registers.dither = True
    modulator.start()

    request_block = SETTLE_PERIODS * dsm_model.RAMP_PERIOD + REQUEST_OFFSET
    target = POSITIONS[RETUNE_BAND] + RETUNE_POSITIONS
    frequencies = [tables.carrier_hz(p) + TONE_OFFSET_HZ for p in POSITIONS]
    chunk = 4 * 4096
    results = []
    swaps = []
    end_block = None
    sample_index = 0
    start = time.time()
    while end_block is None or len(results) < end_block + TAIL_BLOCKS:
        samples = tone_chunk(frequencies, sample_hz, sample_index, chunk)
        sample_index += chunk
        for block_samples in dsm_model.sample_blocks(samples):
            if len(results) == request_block:
                modulator.retune(RETUNE_BAND, target)
                log(f"  retune of band {RETUNE_BAND} from position {POSITIONS[RETUNE_BAND]} to {target} "
                    f"requested at block {request_block}")
            before = list(modulator.live_base)
            result = modulator.step(block_samples)
            if result.swapped:
                for band in range(4):
                    if modulator.live_base[band] != before[band]:
                        swaps.append((result.block, band, before[band], modulator.live_base[band]))
            if result.ramp_done and end_block is None:
                end_block = result.block
            results.append(result)
            if end_block is not None and len(results) >= end_block + TAIL_BLOCKS:
                break
        if len(results) % (16 * 4096) < 4096:
            log(f"  block {len(results)}, {len(swaps)} swaps, {time.time() - start:.0f} s")
        if len(results) > 2_000_000:
            raise RuntimeError("the ramp did not end")
    return modulator, results, swaps, request_block, end_block


def tone_chunk(frequencies, sample_hz, first, count):
    n = np.arange(first, first + count)
    signal = np.zeros(count)
    for index, frequency in enumerate(frequencies):
        signal += AMPLITUDE * np.sin(2.0 * np.pi * frequency / sample_hz * n + 1.3 * index)
    return np.clip(np.floor(signal * 32767.0 + 0.5), -32768, 32767).astype(np.int64) & 0xFFFF


def swap_injection(schedule, block, swap_block, old_base, new_base, x_old, u, v, bound=False):
    """Two-block update error of a swap against the per-sample propagation.

    With bound set the magnitudes add up instead, which bounds the error for
    any state and input of the same size.
    """
    b_vector = input_vector()
    first, last = 4 * block - 20, 4 * block
    block_base = new_base if block >= swap_block else old_base
    a_block, _, _ = dsm_model.tap_matrices(block_base, schedule.r2)
    power = [np.eye(4)]
    for _ in range(20):
        power.append(a_block @ power[-1])
    transform = (lambda matrix: np.abs(matrix)) if bound else (lambda matrix: matrix)
    state_part = transform(power[8] - schedule.product(last - 8, last))
    result = state_part @ (np.abs(x_old) if bound else x_old)
    for n in range(last - 8, last):
        vector = transform((power[last - 1 - n] - schedule.product(n + 1, last)) @ b_vector)
        result = result + vector * (abs(u[n]) if bound else u[n])
    for n in range(first, last - 12):
        vector = transform((power[last - 1 - n] - schedule.product(n + 1, last)) @ b_vector)
        result = result + (vector if bound else -vector * v[n])
    return result


def convolve(signal, kernel):
    size = 1 << int(np.ceil(np.log2(len(signal) + len(kernel))))
    result = np.fft.irfft(np.fft.rfft(signal, size) * np.fft.rfft(kernel, size), size)
    return result[:len(signal)]


def main():
    parser = argparse.ArgumentParser(description="Compare the bit-exact model with the float loop across a retune.")
    parser.add_argument("--rate", choices=("a", "b"), default="a")
    parser.add_argument("--ramp-step", type=int, default=dsm_model.RAMP_STEP,
                        help="ramp step in LSB of the base coefficients (the specification's is 4)")
    args = parser.parse_args()

    def log(text):
        print(text, flush=True)

    r2 = dsm_model.R2_RESET
    spec_step = dsm_model.RAMP_STEP
    log(f"retune study: rate {args.rate}, bands at positions {POSITIONS}, band {RETUNE_BAND} moves "
        f"{RETUNE_POSITIONS * 6} MHz, ramp step {args.ramp_step} LSB")

    # Run the bit-exact model
    started = time.time()
    modulator, results, swaps, request_block, end_block = run_bit_exact(args.rate, args.ramp_step, log)
    blocks = len(results)
    first_swap = swaps[0][0] if swaps else None
    log(f"bit-exact model: {blocks} blocks, {len(swaps)} swaps from block {first_swap}, ramp ended at block "
        f"{end_block}, {sum(r.event for r in results)} saturation events ({time.time() - started:.0f} s)")

    failures = []
    if any(r.event for r in results):
        failures.append("saturation events in the run")
    largest_step = max((max(abs(n - o) for n, o in zip(new, old)) for _, _, old, new in swaps), default=0)
    if largest_step > spec_step:
        failures.append(f"a ramp step moves a coefficient by {largest_step} LSB, above {spec_step}")
    target = tables.reference_base(POSITIONS[RETUNE_BAND] + RETUNE_POSITIONS, args.rate)
    if modulator.live_base[RETUNE_BAND] != target:
        failures.append("the ramp did not reach its target")

    # Drive the float loop
    u = np.array([r.u for r in results], dtype=float).ravel() / 512.0
    v = np.array([r.decisions for r in results], dtype=float).ravel()
    y_exact = np.array([r.y for r in results], dtype=float).ravel() / SCALE_Y
    x_exact = np.array([r.x for r in results], dtype=float) / SCALE_X
    bank_table = tables.reference_table(args.rate)
    initial = [dsm_model.unpack_word(bank_table[p]) for p in POSITIONS]
    schedules = [Schedule(initial[band], r2) for band in range(4)]
    switch_samples = {}
    for block, band, _, new in swaps:
        sample = 4 * block - 4
        schedules[band].add(sample, new)
        switch_samples.setdefault(sample, []).append((band, float_model.integer_tap_coefficients(new, r2)))
    started = time.time()
    loop = float_model.SampleLoop([float_model.integer_tap_coefficients(base, r2) for base in initial])
    floating = loop.run(u, decisions=v, switch_samples=switch_samples, record_every=4)
    log(f"float loop: {len(u)} samples driven by the bit-exact decisions ({time.time() - started:.0f} s)")

    # Measure chain and state differences
    b_vector = input_vector()
    u_blocks = u.reshape(blocks, 4)
    v_blocks = v.reshape(blocks, 4)
    straddling = set()
    for block, _, _, _ in swaps:
        straddling.update(range(block, block + 4))
    chain_vectors = np.zeros((blocks, 4, 4))
    state_vectors_all = np.zeros((blocks, 4, 4))
    for band in range(4):
        schedule = schedules[band]
        for segment, base in enumerate(schedule.bases):
            first_block = max(5, (schedule.starts[segment] + 4) // 4)
            last_block = (schedule.starts[segment + 1] + 4) // 4 if segment + 1 < len(schedule.starts) else blocks
            ks = np.arange(first_block, last_block)
            if len(ks) == 0:
                continue
            a4 = schedule.power(base, 4)
            vectors = np.array([schedule.power(base, t) @ b_vector for t in range(16)])
            advance = x_exact[ks - 1, band] @ a4.T
            advance += u_blocks[ks - 1, ::-1] @ vectors[0:4]
            advance -= v_blocks[ks - 4, ::-1] @ vectors[12:16]
            chain_vectors[ks, band] = x_exact[ks, band] - advance
            window = np.concatenate((v_blocks[ks - 1, ::-1], v_blocks[ks - 2, ::-1], v_blocks[ks - 3, ::-1]), axis=1)
            partial = floating["states"][ks, band] + window @ vectors[0:12]
            state_vectors_all[ks, band] = x_exact[ks, band] - partial
        for k in sorted(straddling):
            if k >= blocks:
                continue
            last = 4 * k
            advance = schedule.product(last - 4, last) @ x_exact[k - 1, band]
            for n in range(last - 4, last):
                advance += schedule.product(n + 1, last) @ b_vector * u[n]
            for n in range(last - 16, last - 12):
                advance -= schedule.product(n + 1, last) @ b_vector * v[n]
            chain_vectors[k, band] = x_exact[k, band] - advance
            partial = floating["states"][k, band].copy()
            for n in range(last - 12, last):
                partial += schedule.product(n + 1, last) @ b_vector * v[n]
            state_vectors_all[k, band] = x_exact[k, band] - partial
    chain_vectors *= SCALE_X
    state_vectors_all *= SCALE_X
    chain = np.max(np.abs(chain_vectors), axis=2)
    state = np.max(np.abs(state_vectors_all), axis=2)
    y_error = np.abs(y_exact - floating["y"])
    decision_flips = int(np.sum(np.where(floating["y"] >= 0.0, 1.0, -1.0) != v))

    # Compute and bound swap residue
    started = time.time()
    injection = np.zeros((blocks, 4, 4))
    injection_bound = np.zeros((blocks, 4))
    for block, band, old, new in swaps:
        actual = schedule_pair(r2, block, old, new)
        trials = [schedule_pair(r2, block, old, tuple(o + spec_step * sign for o, sign in zip(old, signs)))
                  for signs in itertools.product((-1, 1), repeat=4)]
        for k in range(block, min(block + 4, blocks)):
            x_old = x_exact[k - 2, band]
            injection[k, band] = swap_injection(actual, k, block, old, new, x_old, u, v)
            injection_bound[k, band] = max(
                float(np.max(swap_injection(trial, k, block, old, trial.bases[1], x_old, u, v, bound=True)))
                for trial in trials)
    injection *= SCALE_X
    injection_bound *= SCALE_X
    log(f"swap residue: {len(swaps)} swaps, largest injection {np.abs(injection).max():.1f} LSB, "
        f"bound for a {spec_step} LSB step {injection_bound.max():.1f} LSB ({time.time() - started:.0f} s)")

    # Propagate the exact residue
    chain_swap_vectors = np.zeros((blocks, 4, 4))
    state_swap_vectors = np.zeros((blocks, 4, 4))
    for band in {swap[1] for swap in swaps}:
        schedule = schedules[band]
        chain_vector = np.zeros(4)
        state_vectors = [np.zeros(4), np.zeros(4)]
        for k in range(5, blocks):
            index = schedule.index_at(4 * k - 1)
            pure = schedule.index_at(4 * k - 8) == index
            base = schedule.bases[index]
            step4 = schedule.power(base, 4) if pure else schedule.product(4 * k - 4, 4 * k)
            step8 = schedule.power(base, 8) if pure else schedule.product(4 * k - 8, 4 * k)
            chain_vector = injection[k, band] - step4 @ chain_vector
            state_vector = injection[k, band] + step8 @ state_vectors[k % 2]
            state_vectors[k % 2] = state_vector
            chain_swap_vectors[k, band] = chain_vector
            state_swap_vectors[k, band] = state_vector
    chain_swap = np.max(np.abs(chain_swap_vectors), axis=2)
    state_swap = np.max(np.abs(state_swap_vectors), axis=2)
    log(f"largest propagated residue: chain {chain_swap.max():.1f} LSB, state {state_swap.max():.1f} LSB")

    # Build the decay envelope
    bases = sorted({base for schedule in schedules for base in schedule.bases})
    steps = np.array([np.linalg.matrix_power(dsm_model.tap_matrices(base, r2)[0], 4) for base in bases])
    product = np.repeat(np.eye(4)[None], len(bases), axis=0)
    envelope = np.empty(ENVELOPE_BLOCKS)
    for j in range(ENVELOPE_BLOCKS):
        envelope[j] = np.max(np.abs(product).sum(axis=2))
        product = steps @ product
    envelope_even = envelope.copy()
    envelope_even[1::2] = 0.0
    projection = 0.0
    for base in bases:
        a_matrix, _, c_vector = dsm_model.tap_matrices(base, r2)
        for j in range(4):
            projection = max(projection, float(np.abs(c_vector @ np.linalg.matrix_power(a_matrix, 8 + j)).sum()))
    log(f"decay envelope: peak {envelope.max():.2f}, {envelope[1024]:.3f} after one ramp period, "
        f"sum {envelope.sum():.0f} blocks")

    # Assert bounds block by block
    pre = slice(4 * dsm_model.RAMP_PERIOD, first_swap if first_swap else blocks)
    chain_pre = chain[pre].max(axis=0)
    state_pre = state[pre].max(axis=0)
    y_pre = float(y_error[4 * pre.start:4 * pre.stop].max())
    chain_bound = np.zeros((blocks, 4))
    state_bound = np.zeros((blocks, 4))
    for band in range(4):
        chain_bound[:, band] = ROUNDING_FACTOR * chain_pre[band] + convolve(injection_bound[:, band], envelope)
        state_bound[:, band] = ROUNDING_FACTOR * state_pre[band] + convolve(injection_bound[:, band], envelope_even)
    shifted = np.zeros(blocks)
    shifted[2:] = (state_bound[:-2] - ROUNDING_FACTOR * state_pre).sum(axis=1)
    y_bound = ROUNDING_FACTOR * y_pre + np.repeat(projection * shifted / SCALE_X, 4)

    phases = [("before the ramp", pre), ("during the ramp", slice(first_swap, end_block + 1)),
              ("after the ramp", slice(end_block + 1, blocks))]
    log("phase               max D (band 1)   residue part   max D (others)   max |x - xf| (band 1)   max |Y - Yf|")
    for name, window in phases:
        log(f"{name:18s}  {chain[window, RETUNE_BAND].max():9.1f} LSB  {chain_swap[window, RETUNE_BAND].max():9.1f} LSB  "
            f"{np.delete(chain[window], RETUNE_BAND, axis=1).max():9.1f} LSB   "
            f"{state[window, RETUNE_BAND].max():12.1f} LSB       "
            f"{y_error[4 * window.start:4 * window.stop].max():.5f}")
    check = slice(first_swap, blocks)
    chain_ratio = float(np.max(chain[check] / chain_bound[check]))
    state_ratio = float(np.max(state[check] / state_bound[check]))
    y_ratio = float(np.max(y_error[4 * first_swap:] / y_bound[4 * first_swap:]))
    chain_rest = np.max(np.abs(chain_vectors[check] - chain_swap_vectors[check]), axis=2) / (ROUNDING_FACTOR * chain_pre)
    state_rest = np.max(np.abs(state_vectors_all[check] - state_swap_vectors[check]), axis=2) / (ROUNDING_FACTOR * state_pre)
    log(f"largest bound during the ramp: D {chain_bound[check, RETUNE_BAND].max():.1f} LSB, "
        f"state {state_bound[check, RETUNE_BAND].max():.1f} LSB, Y {y_bound[4 * first_swap:].max():.5f}")
    log(f"largest ratio to the bound: D {chain_ratio:.3f}, state {state_ratio:.3f}, Y {y_ratio:.3f}")
    log(f"largest ratio of the difference less its residue part to the rounding level: "
        f"D {chain_rest.max():.3f} (asserted), state {state_rest.max():.3f} (not asserted)")
    log(f"decisions that differ from the sign of the float Y: {decision_flips} of {len(v)}")
    if chain_ratio > 1.0:
        failures.append(f"chain difference exceeds its bound by {chain_ratio:.2f} times")
    if state_ratio > 1.0:
        failures.append(f"state difference exceeds its bound by {state_ratio:.2f} times")
    if y_ratio > 1.0:
        failures.append(f"Y difference exceeds its bound by {y_ratio:.2f} times")
    if chain_rest.max() > 1.0:
        failures.append(f"chain difference departs from its residue by {chain_rest.max():.2f} rounding levels")
    excess = float(np.max(np.max(np.abs(injection), axis=2) / np.maximum(injection_bound, 1e-9)))
    log(f"largest ratio of a swap injection to its bound for a {spec_step} LSB step: {excess:.3f}")
    if excess > 1.0:
        failures.append(f"a swap injects {excess:.2f} times the bound for a {spec_step} LSB step")

    for failure in failures:
        log(f"  failed: {failure}")
    log("FAIL" if failures else "PASS")
    return 1 if failures else 0


def schedule_pair(r2, block, old, new):
    schedule = Schedule(old, r2)
    schedule.add(4 * block - 4, new)
    return schedule


if __name__ == "__main__":
    sys.exit(main())

# Bit-exact model self-checks

import argparse
import os
import random
import sys

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)
import dsm_model  # noqa: E402
import float_model  # noqa: E402
import tables  # noqa: E402

POSITIONS = [[50, 133, 208, 250], [40, 120, 200, 240]]


def tone_blocks(rate, first, count, amplitude=0.15):
    sample_hz = tables.RATE_SAMPLE_HZ["ab"[rate]]
    frequencies = [tables.carrier_hz(p) + 1.1e6 for p in POSITIONS[rate]]
    samples = dsm_model.tone_samples(frequencies, [amplitude] * 4, sample_hz, 4 * (first + count))
    return dsm_model.sample_blocks(samples)[first:]


def modulator(dither=False, plan=(0, 0)):
    result = dsm_model.Modulator(4)
    result.load_tables(0, tables.reference_table("a"))
    result.load_tables(1, tables.reference_table("b"))
    for rate in range(2):
        for band, position in enumerate(POSITIONS[rate]):
            result.set_position(band, rate, position)
    result.registers.dither = dither
    result.registers.plan = list(plan)
    return result


def check_lfsr():
    generator = random.Random(1)
    for _ in range(2000):
        state = generator.getrandbits(23)
        stepped = state
        for _ in range(8):
            stepped = dsm_model.lfsr_step(stepped)
        if dsm_model.lfsr_block(state) != stepped:
            return f"eight LFSR steps differ from one block step at 0x{state:06x}"
    state = dsm_model.LFSR_SEED
    stepped = dsm_model.lfsr_step(state)
    if stepped != ((state << 1) & dsm_model.LFSR_MASK) | (((state >> 22) ^ (state >> 17)) & 1):
        return "LFSR step does not follow x^23 + x^18 + 1"
    return None


def check_input_stage():
    cases = [(0x7FFF, 0x8000, 511), (0x8000, 0x8000, -512), (0x4000, 0x8000, 256), (0xC000, 0x8000, -256),
             (0x0001, 0x8000, 0), (0x7FFF, 0xFFFF, 511), (0x2000, 0x4000, 64)]
    for sample, gain, expected in cases:
        result = modulator()
        result.registers.gain = gain
        result.start()
        block = result.step((sample, sample, sample, sample))
        if block.u != (expected,) * 4:
            return f"sample 0x{sample:04x} with gain 0x{gain:04x} gives u {block.u[0]}, expected {expected}"
    result = modulator(dither=True)
    result.start()
    result.step((0, 0, 0, 0))
    lfsr = list(result.lfsr)
    zero = result.step(None)
    if result.lfsr != lfsr or zero.u != (0, 0, 0, 0) or result.underrun_count != 1:
        return "a zero block stepped the LFSR, gave nonzero u or missed UNDERRUN_COUNT"
    expected = [dsm_model.lfsr_block(dsm_model.LFSR_SEED + lane) for lane in range(4)]
    if lfsr != expected:
        return "the LFSR did not take eight steps for the accepted block"
    return None


def check_expander():
    worst = 0.0
    for rate in "ab":
        for position in range(256):
            base = tables.reference_base(position, rate)
            derived = dsm_model.expand(base, dsm_model.R2_RESET)
            a_matrix, b_vector, c_vector = dsm_model.tap_matrices(base, dsm_model.R2_RESET)
            powers = [np.eye(4)]
            for _ in range(23):
                powers.append(a_matrix @ powers[-1])
            errors = [np.abs(powers[8] * 16384 - derived.m).max()]
            errors += [np.abs(powers[t] @ b_vector * 16384 - derived.eu[t]).max() for t in range(8)]
            errors += [np.abs(powers[12 + t] @ b_vector * 16384 - derived.ev[t]).max() for t in range(8)]
            errors += [np.abs(c_vector @ powers[8 + j] * 131072 - derived.pm[j]).max() for j in range(4)]
            errors += [abs(c_vector @ powers[l - 1] @ b_vector * 131072 - derived.hb[l]) for l in range(1, 24)]
            worst = max(worst, max(errors))
            if derived.clamps:
                return f"rate {rate} position {position}: {derived.clamps} clamps"
    print(f"  largest stored entry error {worst:.3f} LSB over 512 derived sets")
    if worst > 0.55:
        return f"a stored entry is {worst:.3f} LSB from the exact value"
    return None


def check_against_float():
    result = modulator(dither=True)
    result.start()
    blocks = result.run(tone_blocks(0, 0, 3000))
    u = np.array([b.u for b in blocks], dtype=float).ravel() / 512.0
    v = np.array([b.decisions for b in blocks], dtype=float).ravel()
    y = np.array([b.y for b in blocks], dtype=float).ravel() / 131072.0
    bases = [dsm_model.unpack_word(tables.reference_word(p, "a")) for p in POSITIONS[0]]
    loop = float_model.SampleLoop([float_model.integer_tap_coefficients(base) for base in bases])
    floating = loop.run(u, decisions=v)
    difference = float(np.max(np.abs(y - floating["y"])))
    print(f"  largest |Y - Yf| {difference:.5f} over {len(u)} samples driven by the same decisions")
    if difference > 0.01:
        return f"the block form departs from the sample loop by {difference:.4f}"
    return None


def check_resume():
    result = modulator(plan=(3, 5))
    result.start()
    a_blocks = tone_blocks(0, 0, 500)
    result.run(a_blocks[:300])
    if result.switch(0) != "same" or not result.same_rate:
        return "a switch to the running rate did something"
    if result.switch(1) != "cold":
        return "the first entry to rate B was not cold"
    result.run(tone_blocks(1, 0, 200))
    if result.switch(0) != "resume":
        return "the return to rate A did not resume"
    resumed = result.run(a_blocks[300:])
    reference = modulator(plan=(3, 5))
    reference.start()
    straight = reference.run(a_blocks)[300:]
    for first, second in zip(resumed, straight):
        if first.decisions != second.decisions or not np.array_equal(first.x, second.x):
            return f"resumed block differs from the uninterrupted run at block {second.block}"
    vector = result.snapshot[0][3]
    if vector >> 900:
        return "slot bits 1023:900 are not zero"
    return None


def check_slot_layout():
    result = modulator()
    result.start()
    result.run(tone_blocks(0, 0, 40))
    vector = result.slot_vector()
    x_previous, x_last = result.x_history
    for band in range(4):
        for i in range(4):
            if dsm_model.to_signed(vector >> (160 * band + 20 * i), 20) != x_previous[band, i]:
                return f"x_b(K-1) of band {band} word {i} is misplaced"
            if dsm_model.to_signed(vector >> (160 * band + 80 + 20 * i), 20) != x_last[band, i]:
                return f"x_b(K) of band {band} word {i} is misplaced"
    if (vector >> 640) & ((1 << 160) - 1):
        return "band 4 of a four-band slot is not zero"
    words = dsm_model.slot_words(vector)
    if sum(word << (256 * index) for index, word in enumerate(words)) != vector:
        return "slot words do not join into the vector"
    return None


def check_restart():
    result = modulator()
    c1, c2, _, _ = tables.reference_base(133, "a")
    gain = tables.quantize(0.2)
    result.write_table(1, 0, 133, dsm_model.pack_word(c1, c2, gain, gain))
    result.start()
    blocks = result.run(tone_blocks(0, 0, 300))
    events = [b.block for b in blocks if b.event]
    restarts = [b.block for b in blocks if b.restarted]
    if not events:
        return "no event with g = 0.2"
    expected = []
    pending = None
    for block in range(300):
        if pending is not None and block == pending:
            expected.append(block)
            pending = None
        if block in events and (pending is None or block >= pending):
            pending = block + dsm_model.RESTART_DELAY
    if restarts != expected:
        return f"restarts at {restarts[:6]}, expected {expected[:6]}"
    for block in restarts:
        if blocks[block].x.any() or blocks[block].z.any():
            return f"the state is not zero at restart block {block}"
    print(f"  {len(events)} events and {len(restarts)} restarts in 300 blocks")
    return None


def check_ramp_timing():
    result = modulator()
    result.start()
    c1, c2, g1, g2 = tables.reference_base(250, "a")
    result.write_table(3, 0, 251, dsm_model.pack_word(c1 - 9, c2, g1, g2))
    swaps = []
    done = []
    for block_samples in tone_blocks(0, 0, 5200):
        if result.block == 1000:
            result.retune(3, 251)
        block = result.step(block_samples, record=False)
        if block.swapped:
            swaps.append(block.block)
        if block.ramp_done:
            done.append(block.block)
    if swaps != [2048, 3072, 4096] or done != [4096]:
        return f"swaps at {swaps} and ramp end at {done}, expected 2048, 3072, 4096 and 4096"
    if result.live_base[3] != (c1 - 9, c2, g1, g2):
        return "the ramp did not reach its target"
    return None


CHECKS = [("LFSR", check_lfsr), ("input stage", check_input_stage), ("expander", check_expander),
          ("block form against the sample loop", check_against_float), ("rate switch resume", check_resume),
          ("slot layout", check_slot_layout), ("saturation restart", check_restart),
          ("ramp timing", check_ramp_timing)]


def main():
    parser = argparse.ArgumentParser(description="Check the bit-exact model against the specification's rules.")
    parser.add_argument("--fault", choices=("none", "truncate"), default="none",
                        help="inject a rounding fault to see the checks fail")
    args = parser.parse_args()
    if args.fault == "truncate":
        dsm_model.rnd = lambda value, shift: value >> shift

    failed = 0
    for name, check in CHECKS:
        print(f"check {name}", flush=True)
        message = check()
        if message:
            failed += 1
            print(f"  failed: {message}")
    passed = len(CHECKS) - failed
    print(f"{passed} passed, {failed} failed")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

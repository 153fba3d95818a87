# Noise transfer and in-band noise study

import argparse
import dataclasses
import math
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
AMPLITUDE = 0.15
TONE_OFFSET_HZ = 1.1e6
BAND_HALF_WIDTH_HZ = 10e6
SEGMENT = 1 << 16
NOTCH_LOCATION_HZ = 5e3
NOTCH_DEPTH_DB = -50.0
LEE_LIMIT = 1.5
WIDTH_NOISE_DB = 1.0


def coarsen(derived, bits):
    """Round every stored entry to a multiple of 2^bits LSB, an injected rounding change."""
    def round_to(values):
        return ((values + (1 << (bits - 1))) >> bits) << bits
    return dataclasses.replace(derived, m=round_to(derived.m), eu=round_to(derived.eu), ev=round_to(derived.ev),
                               pm=round_to(derived.pm), hb=round_to(derived.hb))


def zero_tolerance_hz(coefficients, which, sample_hz):
    """Largest zero shift that the Q2.14 rounding of c can cause (half an LSB of c)."""
    c = coefficients["c1" if which == 1 else "c2"]
    radius = math.sqrt(coefficients["r2"])
    sine = math.sqrt(max(1e-12, 1.0 - (c / (2.0 * radius)) ** 2))
    return sample_hz / (2.0 * math.pi) * 2.0 ** -15 / (2.0 * radius * sine)


def study_rate(rate, args, build_dir, log):
    sample_hz = tables.RATE_SAMPLE_HZ[rate]
    bank = 0 if rate == "a" else 1
    bases = [tables.reference_base(p, rate, r2_code=args.r2) for p in POSITIONS]
    words = [float_model.word_coefficients(base, args.r2) for base in bases]
    ideal = [float_model.ideal_coefficients(p, rate, r2=args.r2 / 16384.0) for p in POSITIONS]
    failures = []

    # Locate the zeros and notches
    log(f"rate {rate}: noise transfer of the stored words")
    log("  band  resonator MHz   zero shift kHz (limit)   notch at kHz   depth dB")
    notch_rows = []
    for band, position in enumerate(POSITIONS):
        lower, upper = tables.resonator_hz(position)
        for which, intended in ((1, lower), (2, upper)):
            zero = float_model.resonator_zero_hz(words[band], which, sample_hz)
            limit = zero_tolerance_hz(words[band], which, sample_hz)
            minimum, magnitude = float_model.notch_minimum(words, intended, sample_hz)
            depth = float_model.decibels(magnitude ** 2)
            notch_rows.append((band, intended, zero - intended, limit, minimum - zero, depth))
            log(f"  {band}     {intended / 1e6:9.1f}     {(zero - intended) / 1e3:7.1f} ({limit / 1e3:5.1f})"
                f"          {(minimum - zero) / 1e3:6.1f}      {depth:6.1f}")
            if abs(zero - intended) > limit * 1.02:
                failures.append(f"rate {rate} band {band}: zero {zero / 1e6:.4f} MHz is off its resonator")
            if abs(minimum - zero) > NOTCH_LOCATION_HZ:
                failures.append(f"rate {rate} band {band}: notch minimum {(minimum - zero) / 1e3:.1f} kHz from the zero")
            if depth > NOTCH_DEPTH_DB:
                failures.append(f"rate {rate} band {band}: notch only {depth:.1f} dB deep")

    # Write the magnitude table
    grid = np.arange(0.5e6, sample_hz / 2, 0.5e6)
    fine = np.concatenate([np.arange(tables.carrier_hz(p) - 15e6, tables.carrier_hz(p) + 15e6, 0.05e6)
                           for p in POSITIONS])
    grid = np.unique(np.concatenate((grid, fine)))
    word_ntf = np.abs(float_model.noise_transfer(grid, words, sample_hz))
    ideal_ntf = np.abs(float_model.noise_transfer(grid, ideal, sample_hz))
    path = os.path.join(build_dir, f"ntf_rate_{rate}.txt")
    with open(path, "w") as handle:
        handle.write("# frequency_mhz ntf_words_db ntf_ideal_db\n")
        for frequency, value, reference in zip(grid, word_ntf, ideal_ntf):
            handle.write(f"{frequency / 1e6:10.3f} {float_model.decibels(value ** 2):8.2f} "
                         f"{float_model.decibels(reference ** 2):8.2f}\n")
    peak = float(word_ntf.max())
    log(f"  largest |NTF| {peak:.3f} at {grid[int(np.argmax(word_ntf))] / 1e6:.1f} MHz; table {path}")
    if peak > LEE_LIMIT:
        failures.append(f"rate {rate}: largest |NTF| {peak:.3f} above {LEE_LIMIT}")

    # Run the bit-exact model
    started = time.time()
    modulator = dsm_model.Modulator(4)
    modulator.load_tables(bank, tables.reference_table(rate, r2_code=args.r2))
    modulator.rate = bank
    for band, position in enumerate(POSITIONS):
        modulator.set_position(band, bank, position)
    modulator.registers.dither = True
    modulator.registers.r2 = args.r2
    modulator.start()
    if args.drop_bits:
        for band in range(4):
            modulator.use_live_set(band, coarsen(modulator.live_set[band], args.drop_bits))
    frequencies = [tables.carrier_hz(p) + TONE_OFFSET_HZ for p in POSITIONS]
    samples = dsm_model.tone_samples(frequencies, [AMPLITUDE] * 4, sample_hz, 4 * args.blocks)
    results = modulator.run(dsm_model.sample_blocks(samples), record=False)
    u = np.array([r.u for r in results], dtype=float).ravel() / 512.0
    v_exact = np.array([r.decisions for r in results], dtype=float).ravel()
    events = sum(r.event for r in results)
    log(f"  bit-exact model: {args.blocks} blocks, {events} saturation events ({time.time() - started:.0f} s)")
    if events:
        failures.append(f"rate {rate}: {events} saturation events")

    # Run the float loops
    started = time.time()
    float_words = float_model.SampleLoop(words).run(u)
    float_ideal = float_model.SampleLoop(ideal).run(u)
    log(f"  float loops: {len(u)} samples each ({time.time() - started:.0f} s)")

    # Compare in-band noise
    spectra = {}
    for name, v in (("bit-exact", v_exact), ("float words", float_words["v"]), ("float ideal", float_ideal["v"])):
        spectra[name] = float_model.power_spectrum(v - u, sample_hz, SEGMENT)
    error_power = float(np.mean((float_words["v"] - float_words["y"]) ** 2))
    frequencies_grid, _ = spectra["bit-exact"]
    ntf_grid = np.abs(float_model.noise_transfer(frequencies_grid, words, sample_hz)) ** 2
    log(f"  quantizer error power of the float loop {float_model.decibels(error_power):.2f} dB")
    log("  band  carrier MHz   in-band noise dB: bit-exact   float words   float ideal   linear prediction"
        "   tone dB   SNR dB")
    noise_rows = []
    tone_db = float_model.decibels(AMPLITUDE ** 2 / 2.0)
    for band, position in enumerate(POSITIONS):
        carrier = tables.carrier_hz(position)
        low, high = carrier - BAND_HALF_WIDTH_HZ, carrier + BAND_HALF_WIDTH_HZ
        noise = {name: float_model.decibels(float_model.band_power(f, p, low, high))
                 for name, (f, p) in spectra.items()}
        mask = (frequencies_grid >= low) & (frequencies_grid <= high)
        bin_width = frequencies_grid[1] - frequencies_grid[0]
        predicted = float_model.decibels(error_power * np.sum(ntf_grid[mask]) * bin_width / (sample_hz / 2.0))
        snr = tone_db - noise["bit-exact"]
        noise_rows.append((band, carrier, noise, predicted, snr))
        log(f"  {band}     {carrier / 1e6:8.1f}          {noise['bit-exact']:7.2f}        {noise['float words']:7.2f}"
            f"       {noise['float ideal']:7.2f}        {predicted:7.2f}        {tone_db:6.1f}   {snr:6.1f}")
        if noise["bit-exact"] > noise["float words"] + WIDTH_NOISE_DB:
            failures.append(f"rate {rate} band {band}: bit-exact in-band noise {noise['bit-exact']:.2f} dB is "
                            f"{noise['bit-exact'] - noise['float words']:.2f} dB above the float loop")

    # Write the spectra
    path = os.path.join(build_dir, f"spectrum_rate_{rate}.txt")
    with open(path, "w") as handle:
        handle.write("# frequency_mhz bit_exact_db float_words_db float_ideal_db (power per bin of v - u)\n")
        f = spectra["bit-exact"][0]
        columns = [spectra[name][1] for name in ("bit-exact", "float words", "float ideal")]
        for index in range(1, len(f)):
            handle.write(f"{f[index] / 1e6:10.3f} " + " ".join(
                f"{float_model.decibels(column[index]):8.2f}" for column in columns) + "\n")
    log(f"  spectra: {path}")
    return failures


def loop_gain_scan(log):
    """Show how the loop gain moves the noise-transfer peak and the saturation rate (not judged)."""
    log("loop gain scan: largest |NTF| and saturation events in 20,000 blocks of four tones")
    log("  g       rate   |NTF| one band   |NTF| four bands   events")
    for loop_gain in (0.025, 0.05, 0.1):
        for rate in "ab":
            sample_hz = tables.RATE_SAMPLE_HZ[rate]
            bank = 0 if rate == "a" else 1
            words = [float_model.word_coefficients(tables.reference_base(p, rate, loop_gain=loop_gain))
                     for p in POSITIONS]
            grid = np.arange(1e6, sample_hz / 2, 0.1e6)
            one = float(np.abs(float_model.noise_transfer(grid, words[1:2], sample_hz)).max())
            four = float(np.abs(float_model.noise_transfer(grid, words, sample_hz)).max())
            modulator = dsm_model.Modulator(4)
            modulator.load_tables(bank, tables.reference_table(rate, loop_gain=loop_gain))
            modulator.rate = bank
            for band, position in enumerate(POSITIONS):
                modulator.set_position(band, bank, position)
            modulator.registers.dither = True
            modulator.start()
            frequencies = [tables.carrier_hz(p) + TONE_OFFSET_HZ for p in POSITIONS]
            samples = dsm_model.tone_samples(frequencies, [AMPLITUDE] * 4, sample_hz, 4 * 20000)
            events = sum(r.event for r in modulator.run(dsm_model.sample_blocks(samples), record=False))
            log(f"  {loop_gain:<6}  {rate}      {one:8.3f}         {four:8.3f}        {events:6d}")


def main():
    parser = argparse.ArgumentParser(description="Show the noise-transfer zeros and the in-band noise of the widths.")
    parser.add_argument("--rates", default="a,b")
    parser.add_argument("--blocks", type=int, default=1 << 17)
    parser.add_argument("--r2", type=lambda text: int(text, 0), default=dsm_model.R2_RESET)
    parser.add_argument("--drop-bits", type=int, default=0,
                        help="round the stored derived sets to this many fewer fraction bits (a fault)")
    parser.add_argument("--gain-scan", action="store_true", help="also scan the loop gain (not judged)")
    parser.add_argument("--build", default=os.path.join(MODEL_DIR, "..", "build", "model", "noise_transfer"))
    args = parser.parse_args()

    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)

    def log(text):
        print(text, flush=True)

    log(f"noise transfer study: positions {POSITIONS}, R2 = 0x{args.r2:04X}, {args.blocks} blocks, "
        f"drop {args.drop_bits} bits")
    failures = []
    for rate in args.rates.split(","):
        failures += study_rate(rate, args, build_dir, log)
    if args.gain_scan:
        loop_gain_scan(log)
    for failure in failures:
        log(f"  failed: {failure}")
    log("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

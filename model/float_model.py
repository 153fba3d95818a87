# Canastero-DSM per-sample floating-point model

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dsm_model  # noqa: E402
import tables  # noqa: E402


# Band coefficients

def ideal_coefficients(position, rate, r2=1.0 - 2.0 ** -12, loop_gain=tables.LOOP_GAIN):
    """Unquantized coefficients of one band: exact cosines, radius and taps."""
    sample_hz = tables.RATE_SAMPLE_HZ[rate]
    lower, upper = tables.resonator_hz(position)
    radius = math.sqrt(r2)
    c1 = 2.0 * radius * math.cos(2.0 * math.pi * lower / sample_hz)
    c2 = 2.0 * radius * math.cos(2.0 * math.pi * upper / sample_hz)
    return tap_coefficients(c1, c2, loop_gain, loop_gain, r2)


def tap_coefficients(c1, c2, g1, g2, r2):
    return {
        "c1": c1, "c2": c2, "r2": r2,
        "alpha1": g1 * c1, "beta1": -r2 * g1 * (2.0 - g1),
        "alpha2": g2 * c2, "beta2": -r2 * g2 * (2.0 - g2),
    }


def word_coefficients(base, r2_code=dsm_model.R2_RESET):
    """Coefficients of the stored Q2.14 words with real-valued taps."""
    scale = float(1 << dsm_model.FRACTION_BITS)
    c1, c2, g1, g2 = (value / scale for value in base)
    return tap_coefficients(c1, c2, g1, g2, r2_code / scale)


def integer_tap_coefficients(base, r2_code=dsm_model.R2_RESET):
    """Coefficients exactly as the expander's integer taps give them."""
    scale = float(1 << dsm_model.FRACTION_BITS)
    alpha1, beta1, alpha2, beta2 = dsm_model.taps(base, r2_code)
    return {
        "c1": base[0] / scale, "c2": base[1] / scale, "r2": r2_code / scale,
        "alpha1": alpha1 / scale, "beta1": beta1 / scale,
        "alpha2": alpha2 / scale, "beta2": beta2 / scale,
    }


def state_matrices(coefficients):
    k = coefficients
    a_matrix = np.array([
        [k["c1"], -k["r2"], 0.0, 0.0],
        [1.0, 0.0, 0.0, 0.0],
        [k["alpha1"], k["beta1"], k["c2"], -k["r2"]],
        [0.0, 0.0, 1.0, 0.0],
    ])
    b_vector = np.array([1.0, 0.0, 1.0, 0.0])
    c_vector = np.array([k["alpha1"], k["beta1"], k["alpha2"], k["beta2"]])
    return a_matrix, b_vector, c_vector


# Per-sample loop

class SampleLoop:
    """Resonator recursion of every band in double precision, one sample at a time."""

    def __init__(self, band_coefficients):
        self.coefficients = [dict(k) for k in band_coefficients]
        self.state = [[0.0, 0.0, 0.0, 0.0] for _ in self.coefficients]

    def set_band(self, index, coefficients):
        self.coefficients[index] = dict(coefficients)

    def state_vector(self, index):
        return np.array(self.state[index])

    def run(self, u, decisions=None, switch_samples=None, record_every=0):
        """Run samples u (real), deciding with sign(Y) unless decisions are given.

        switch_samples maps a sample index to a list of (band, coefficients) that
        take effect from that sample on. With record_every N the state ahead of
        every Nth sample is kept.
        """
        count = len(u)
        y_total = np.empty(count)
        v_out = np.empty(count)
        band_outputs = np.empty((count, len(self.coefficients)))
        states = np.empty((count // record_every + 1, len(self.coefficients), 4)) if record_every else None
        switch_samples = switch_samples or {}
        bands = len(self.coefficients)
        for n in range(count):
            if record_every and n % record_every == 0:
                states[n // record_every] = np.array(self.state)
            if n in switch_samples:
                for band, coefficients in switch_samples[n]:
                    self.coefficients[band] = dict(coefficients)
            total = u[n]
            outputs = []
            for band in range(bands):
                k = self.coefficients[band]
                a, a1, b, b1 = self.state[band]
                ya = k["alpha1"] * a + k["beta1"] * a1
                yb = k["alpha2"] * b + k["beta2"] * b1
                outputs.append(ya + yb)
                total += ya + yb
            if decisions is None:
                v = 1.0 if total >= 0.0 else -1.0
            else:
                v = float(decisions[n])
            w = u[n] - v
            for band in range(bands):
                k = self.coefficients[band]
                a, a1, b, b1 = self.state[band]
                ya = k["alpha1"] * a + k["beta1"] * a1
                a_next = k["c1"] * a - k["r2"] * a1 + w
                b_next = k["c2"] * b - k["r2"] * b1 + w + ya
                self.state[band] = [a_next, a, b_next, b]
            y_total[n] = total
            v_out[n] = v
            band_outputs[n] = outputs
        if record_every and count % record_every == 0:
            states[count // record_every] = np.array(self.state)
        return {"y": y_total, "v": v_out, "band_outputs": band_outputs, "states": states}


# Noise transfer

def loop_filter(frequencies_hz, coefficients, sample_hz):
    z = np.exp(2j * np.pi * np.asarray(frequencies_hz) / sample_hz)
    k = coefficients
    d1 = z * z - k["c1"] * z + k["r2"]
    d2 = z * z - k["c2"] * z + k["r2"]
    n1 = k["alpha1"] * z + k["beta1"]
    n2 = k["alpha2"] * z + k["beta2"]
    return n1 / d1 + n2 / d2 + n1 * n2 / (d1 * d2)


def noise_transfer(frequencies_hz, band_coefficients, sample_hz):
    total = np.ones(len(frequencies_hz), dtype=complex)
    for coefficients in band_coefficients:
        total += loop_filter(frequencies_hz, coefficients, sample_hz)
    return 1.0 / total


def resonator_zero_hz(coefficients, which, sample_hz):
    """Frequency of the noise-transfer zero of resonator 1 or 2 (angle of the root of D)."""
    c = coefficients["c1" if which == 1 else "c2"]
    radius = math.sqrt(coefficients["r2"])
    return math.acos(c / (2.0 * radius)) * sample_hz / (2.0 * math.pi)


def notch_minimum(band_coefficients, center_hz, sample_hz, span_hz=2e6):
    """Locate the minimum of the noise-transfer magnitude near center_hz."""
    low, high = center_hz - span_hz, center_hz + span_hz
    for _ in range(4):
        grid = np.linspace(low, high, 2001)
        magnitude = np.abs(noise_transfer(grid, band_coefficients, sample_hz))
        index = int(np.argmin(magnitude))
        width = (high - low) / 2000.0
        low, high = grid[index] - 2 * width, grid[index] + 2 * width
    return float(grid[index]), float(magnitude[index])


# Power spectrum

def power_spectrum(signal, sample_hz, segment=1 << 16):
    """Welch estimate with a Hann window and half overlap, whose bins sum to the signal power."""
    signal = np.asarray(signal, dtype=float)
    window = np.hanning(segment)
    scale = np.sum(window ** 2)
    hop = segment // 2
    starts = range(0, len(signal) - segment + 1, hop)
    total = np.zeros(segment // 2 + 1)
    count = 0
    for start in starts:
        spectrum = np.fft.rfft(signal[start:start + segment] * window)
        total += np.abs(spectrum) ** 2
        count += 1
    if count == 0:
        raise ValueError("signal shorter than one segment")
    power = total / (count * scale * segment)
    power[1:-1] *= 2.0
    frequencies = np.fft.rfftfreq(segment, 1.0 / sample_hz)
    return frequencies, power


def band_power(frequencies, power, low_hz, high_hz):
    mask = (frequencies >= low_hz) & (frequencies <= high_hz)
    return float(np.sum(power[mask]))


def decibels(value):
    return 10.0 * math.log10(max(value, 1e-30))


def main():
    parser = argparse.ArgumentParser(description="Print the noise-transfer magnitude of a carrier plan.")
    parser.add_argument("--rate", choices=("a", "b"), default="a")
    parser.add_argument("--positions", default="50,133,208,250")
    parser.add_argument("--start-mhz", type=float, default=0.0)
    parser.add_argument("--stop-mhz", type=float, default=None)
    parser.add_argument("--step-mhz", type=float, default=1.0)
    args = parser.parse_args()

    sample_hz = tables.RATE_SAMPLE_HZ[args.rate]
    positions = [int(text) for text in args.positions.split(",")]
    bands = [word_coefficients(tables.reference_base(p, args.rate)) for p in positions]
    stop = args.stop_mhz if args.stop_mhz is not None else sample_hz / 2e6
    grid = np.arange(args.start_mhz, stop + 1e-9, args.step_mhz) * 1e6
    magnitude = np.abs(noise_transfer(grid, bands, sample_hz))
    print("# frequency_mhz ntf_db")
    for frequency, value in zip(grid, magnitude):
        print(f"{frequency / 1e6:10.3f} {decibels(value ** 2):8.2f}")


if __name__ == "__main__":
    main()

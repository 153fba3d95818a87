# Reference coefficient tables

import argparse
import math
import sys

RATE_SAMPLE_HZ = {"a": 4 * 1474.56e6, "b": 4 * 1228.80e6}
RATE_BANK = {"a": 0, "b": 1}
POSITIONS = 256
CARRIER_BASE_HZ = 600e6
CARRIER_STEP_HZ = 6e6
RESONATOR_OFFSET_HZ = 4e6
LOOP_GAIN = 0.025
R2_CODE = 0x3FFC
FRACTION_BITS = 14


def carrier_hz(position):
    return CARRIER_BASE_HZ + CARRIER_STEP_HZ * position


def resonator_hz(position):
    carrier = carrier_hz(position)
    return carrier - RESONATOR_OFFSET_HZ, carrier + RESONATOR_OFFSET_HZ


def quantize(value):
    code = math.floor(value * (1 << FRACTION_BITS) + 0.5)
    if not -(1 << 15) <= code < (1 << 15):
        raise ValueError(f"{value} is outside the Q2.14 range")
    return code


def resonator_coefficient(frequency_hz, sample_hz, r2_code=R2_CODE):
    radius = math.sqrt(r2_code / (1 << FRACTION_BITS))
    return 2.0 * radius * math.cos(2.0 * math.pi * frequency_hz / sample_hz)


def pack_word(c1, c2, g1, g2):
    word = 0
    for index, value in enumerate((c1, c2, g1, g2)):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def reference_base(position, rate, r2_code=R2_CODE, loop_gain=LOOP_GAIN):
    sample_hz = RATE_SAMPLE_HZ[rate]
    lower, upper = resonator_hz(position)
    c1 = quantize(resonator_coefficient(lower, sample_hz, r2_code))
    c2 = quantize(resonator_coefficient(upper, sample_hz, r2_code))
    g = quantize(loop_gain)
    return c1, c2, g, g


def reference_word(position, rate, r2_code=R2_CODE, loop_gain=LOOP_GAIN):
    return pack_word(*reference_base(position, rate, r2_code, loop_gain))


def reference_table(rate, r2_code=R2_CODE, loop_gain=LOOP_GAIN):
    return [reference_word(p, rate, r2_code, loop_gain) for p in range(POSITIONS)]


def nearest_position(frequency_hz):
    position = round((frequency_hz - CARRIER_BASE_HZ) / CARRIER_STEP_HZ)
    return max(0, min(POSITIONS - 1, position))


def main():
    parser = argparse.ArgumentParser(description="Print a reference coefficient table as hex words.")
    parser.add_argument("--rate", choices=("a", "b"), default="a")
    parser.add_argument("--r2", type=lambda text: int(text, 0), default=R2_CODE)
    parser.add_argument("--output", help="file to write instead of standard output")
    args = parser.parse_args()

    lines = [f"{word:016x}" for word in reference_table(args.rate, args.r2)]
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"wrote {len(lines)} words of rate {args.rate} to {args.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

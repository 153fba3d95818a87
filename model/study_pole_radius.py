# Pole radius and chain difference study

import argparse
import math
import os
import subprocess
import sys
import time

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)
import dsm_model  # noqa: E402
import tables  # noqa: E402

RATES = ("a", "b")
RATE_KHZ = {"a": 5898240, "b": 4915200}
TONE_OFFSET_KHZ = 1500
AMPLITUDE = 0.5
SETTLE_BLOCKS = 4096
EXTRA_BITS = 4
GROWTH_FACTOR = 2.0
SCALING_FACTOR = 4.0


def tone_fraction(position, rate):
    numerator = 600000 + 6000 * position + TONE_OFFSET_KHZ
    denominator = RATE_KHZ[rate]
    divisor = math.gcd(numerator, denominator)
    return numerator // divisor, denominator // divisor


def long_run_samples(position, rate, count):
    """Samples exactly as the C program forms them (same libm sine, same operation order)."""
    numerator, denominator = tone_fraction(position, rate)
    samples = []
    for n in range(count):
        phase = 2.0 * math.pi * float((n * numerator) % denominator) / float(denominator)
        samples.append(math.floor(AMPLITUDE * 32767.0 * math.sin(phase) + 0.5) & 0xFFFF)
    return samples


def config_line(identifier, rate, position, blocks, derived):
    numerator, denominator = tone_fraction(position, rate)
    fields = [identifier, RATES.index(rate), position, blocks, SETTLE_BLOCKS, dsm_model.GAIN_RESET, 1,
              numerator, denominator, repr(AMPLITUDE), dsm_model.YLIMIT_RESET, derived.extra_bits]
    fields += derived.m.ravel().tolist() + derived.eu.ravel().tolist() + derived.ev.ravel().tolist()
    fields += derived.pm.ravel().tolist() + derived.hb[1:].tolist()
    fields += [derived.base[0], derived.base[1], derived.r2] + list(derived.taps)
    return " ".join(str(field) for field in fields)


def compile_program(build_dir):
    source = os.path.join(MODEL_DIR, "long_run.c")
    binary = os.path.join(build_dir, "long_run")
    command = ["gcc", "-O2", "-std=c11", "-D_DEFAULT_SOURCE", "-Wall", "-Wextra", "-o", binary, source, "-lm"]
    print("compile:", " ".join(command), flush=True)
    subprocess.run(command, check=True)
    return binary


def compare_with_model(binary, build_dir, cases, blocks):
    """Run short traces in C and in the Python model, which must agree in every integer."""
    path = os.path.join(build_dir, "compare.cfg")
    with open(path, "w") as handle:
        for identifier, (rate, position, derived) in enumerate(cases):
            handle.write(config_line(identifier, rate, position, blocks, derived) + "\n")
    output = subprocess.run([binary, path, str(blocks)], check=True, capture_output=True, text=True).stdout
    traces = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[0] == "trace":
            traces.setdefault(int(fields[1]), []).append(fields)
    mismatches = 0
    worst_d = 0.0
    for identifier, (rate, position, derived) in enumerate(cases):
        modulator = dsm_model.Modulator(2)
        bank = RATES.index(rate)
        modulator.rate = bank
        modulator.write_table(0, bank, position, dsm_model.pack_word(*derived.base))
        modulator.set_position(0, bank, position)
        modulator.registers.band_enable = 1
        modulator.registers.dither = True
        modulator.registers.r2 = derived.r2
        modulator.start()
        samples = long_run_samples(position, rate, 4 * blocks)
        results = modulator.run(dsm_model.sample_blocks(samples))
        a_matrix, b_vector, _ = dsm_model.tap_matrices(derived.base, derived.r2)
        a4 = np.linalg.matrix_power(a_matrix, 4)
        powers_b = [np.linalg.matrix_power(a_matrix, t) @ b_vector for t in range(16)]
        trace = traces.get(identifier, [])
        if len(trace) != blocks:
            print(f"  case {identifier}: C trace has {len(trace)} blocks, expected {blocks}")
            mismatches += 1
            continue
        for k, (result, fields) in enumerate(zip(results, trace)):
            values = [int(text) for text in fields[4:8] + fields[9:13] + fields[14:18] + fields[19:23] + fields[24:28]]
            expected = (list(result.u) + list(result.decisions) + result.x[0].tolist()
                        + result.z[0].tolist() + list(result.y))
            if values != expected:
                mismatches += 1
                if mismatches < 5:
                    print(f"  case {identifier} block {k}: C {values} model {expected}")
            if k >= 1:
                x_last = results[k - 1].x[0] / 16384.0
                u = [results[k - 1].u[3 - t] / 512.0 for t in range(4)]
                advance = a4 @ x_last
                for t in range(4):
                    advance += powers_b[t] * u[t]
                for t in range(4):
                    sample = 4 * k - 13 - t
                    if sample >= 0:
                        advance -= powers_b[12 + t] * results[sample // 4].decisions[sample % 4]
                d_model = float(np.max(np.abs(result.x[0] / 16384.0 - advance))) * 16384.0
                worst_d = max(worst_d, abs(d_model - float(fields[29])))
    return mismatches, worst_d


def main():
    parser = argparse.ArgumentParser(description="Run the block form at every carrier position and both rates.")
    parser.add_argument("--blocks", type=int, default=1_000_000)
    parser.add_argument("--r2", type=lambda text: int(text, 0), default=dsm_model.R2_RESET)
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--compare-blocks", type=int, default=3000)
    parser.add_argument("--positions", default="0-255")
    parser.add_argument("--build", default=os.path.join(MODEL_DIR, "..", "build", "model", "pole_radius"))
    args = parser.parse_args()

    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)
    first, _, last = args.positions.partition("-")
    positions = list(range(int(first), int(last or first) + 1))
    print(f"pole radius study: {len(positions)} positions x {len(RATES)} rates, {args.blocks} blocks each, "
          f"R2 = 0x{args.r2:04X}", flush=True)

    # Expand every configuration
    configs = []
    for rate in RATES:
        for position in positions:
            base = tables.reference_base(position, rate, r2_code=args.r2)
            configs.append((rate, position, dsm_model.expand(base, args.r2)))
    clamps = sum(derived.clamps for _, _, derived in configs)
    print(f"expanded {len(configs)} derived sets, {clamps} clamps in the stored formats", flush=True)

    # Measure the spectral radius
    radius = {}
    exact_ok = {}
    for rate, position, derived in configs:
        radius[rate, position] = derived.spectral_radius()
        determinants = derived.block_determinants()
        exact_ok[rate, position] = all(d < (1 << 28) for d in determinants)
    unrounded = (args.r2 / 16384.0) ** 4
    print(f"unrounded spectral radius r2^4 = {unrounded:.6f}", flush=True)

    # Check C against Python
    binary = compile_program(build_dir)
    sample_cases = [configs[0], configs[len(positions) // 2], configs[len(positions)], configs[-1]]
    started = time.time()
    mismatches, d_error = compare_with_model(binary, build_dir, sample_cases, args.compare_blocks)
    print(f"C against Python model: {len(sample_cases)} cases x {args.compare_blocks} blocks, "
          f"{mismatches} mismatching blocks, largest D difference {d_error:.2e} LSB "
          f"({time.time() - started:.0f} s)", flush=True)

    # Run exact and wide configurations
    wide = [(rate, position, dsm_model.expand(derived.base, args.r2, EXTRA_BITS)) for rate, position, derived in configs]
    started = time.time()
    results = run_parallel(binary, build_dir, "exact", configs, args.blocks, args.workers)
    wide_results = run_parallel(binary, build_dir, "wide", wide, args.blocks, args.workers)
    print(f"long runs finished in {time.time() - started:.0f} s", flush=True)
    if results is None or wide_results is None:
        print("FAIL")
        return 1

    # Judge every configuration
    failures = []
    table_path = os.path.join(build_dir, "results.txt")
    with open(table_path, "w") as table:
        table.write("# rate position radius max_d_lsb first_half_lsb last_half_lsb wide_max_d_lsb scaling "
                    "events max_x max_z max_y\n")
        for rate, position, derived in configs:
            key = (rate, position)
            if key not in results or key not in wide_results:
                failures.append(f"{rate} {position}: no result")
                continue
            result = results[key]
            first_half = max(result["windows"][:4])
            last_half = max(result["windows"][4:])
            wide_d = wide_results[key]["max_d"]
            scaling = result["max_d"] / wide_d if wide_d > 0 else math.inf
            result.update(first_half=first_half, last_half=last_half, wide_d=wide_d, scaling=scaling)
            table.write(f"{rate} {position:3d} {radius[key]:.6f} {result['max_d']:9.1f} {first_half:9.1f} "
                        f"{last_half:9.1f} {wide_d:8.2f} {scaling:6.2f} {result['events']:6d} "
                        f"{result['max_x'] / 16384.0:7.3f} {result['max_z'] / 131072.0:6.3f} "
                        f"{result['max_y'] / 131072.0:6.3f}\n")
            if radius[key] >= 1.0 or not exact_ok[key]:
                failures.append(f"{rate} {position}: spectral radius {radius[key]:.6f}")
            if result["blocks"] != args.blocks:
                failures.append(f"{rate} {position}: ran {result['blocks']} blocks")
            if result["events"] or wide_results[key]["events"]:
                failures.append(f"{rate} {position}: {result['events']} saturation events")
            if not last_half <= GROWTH_FACTOR * first_half + 1.0:
                failures.append(f"{rate} {position}: D grows from {first_half:.1f} to {last_half:.1f} LSB")
            if not scaling >= SCALING_FACTOR:
                failures.append(f"{rate} {position}: D falls only {scaling:.1f} times with {EXTRA_BITS} more bits")
    if mismatches:
        failures.append(f"C and Python model disagree in {mismatches} blocks")
    if d_error > 1e-6:
        failures.append(f"C and Python D differ by {d_error:.2e} LSB")
    if clamps:
        failures.append(f"{clamps} clamps in the derived sets")

    # Report worst figures per rate
    print(f"table: {table_path}")
    print("rate  max radius (pos)   min radius   max D LSB (pos)   last/first half   "
          f"least scaling ({EXTRA_BITS} bits)   events  max|x|  max|z|  max|Y|")
    for rate in RATES:
        keys = [key for key in configs_keys(configs) if key[0] == rate and "scaling" in results.get(key, {})]
        if not keys:
            continue
        worst_radius = max(keys, key=lambda key: radius[key])
        worst_d = max(keys, key=lambda key: results[key]["max_d"])
        worst_growth = max(results[key]["last_half"] / max(results[key]["first_half"], 1e-9) for key in keys)
        least_scaling = min(keys, key=lambda key: results[key]["scaling"])
        print(f"{rate}     {radius[worst_radius]:.6f} ({worst_radius[1]:3d})   "
              f"{min(radius[key] for key in keys):.6f}     "
              f"{results[worst_d]['max_d']:8.1f} ({worst_d[1]:3d})    {worst_growth:6.2f}            "
              f"{results[least_scaling]['scaling']:6.2f} ({least_scaling[1]:3d})          "
              f"{sum(results[key]['events'] for key in keys):5d}   "
              f"{max(results[key]['max_x'] for key in keys) / 16384.0:6.3f}  "
              f"{max(results[key]['max_z'] for key in keys) / 131072.0:6.3f}  "
              f"{max(results[key]['max_y'] for key in keys) / 131072.0:6.3f}")
    if failures:
        for failure in failures[:20]:
            print("  failed:", failure)
        if len(failures) > 20:
            print(f"  ... {len(failures) - 20} more")
        print("FAIL")
        return 1
    print("PASS")
    return 0


def configs_keys(configs):
    return [(rate, position) for rate, position, _ in configs]


def run_parallel(binary, build_dir, name, configs, blocks, workers):
    """Split the configurations over worker processes and collect their result lines."""
    chunks = [configs[index::workers] for index in range(workers)]
    processes = []
    for index, chunk in enumerate(chunks):
        if not chunk:
            continue
        path = os.path.join(build_dir, f"{name}{index}.cfg")
        with open(path, "w") as handle:
            for rate, position, derived in chunk:
                identifier = RATES.index(rate) * 256 + position
                handle.write(config_line(identifier, rate, position, blocks, derived) + "\n")
        output = os.path.join(build_dir, f"{name}{index}.out")
        log = open(output, "w")
        processes.append((subprocess.Popen([binary, path], stdout=log), log, output))
    print(f"{name}: started {len(processes)} workers", flush=True)
    results = {}
    failed = False
    for process, log, output in processes:
        status = process.wait()
        log.close()
        if status != 0:
            print(f"{name}: worker {process.pid} exited with {status}")
            failed = True
            continue
        with open(output) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0] != "result":
                    continue
                scale = 1 << configs[0][2].extra_bits
                rate = RATES[int(fields[2])]
                results[rate, int(fields[3])] = {
                    "blocks": int(fields[4]), "events": int(fields[5]),
                    "max_x": int(fields[6]) / scale, "max_z": int(fields[7]) / scale,
                    "max_y": int(fields[8]) / scale, "ones": int(fields[9]), "max_d": float(fields[10]),
                    "windows": [float(text) for text in fields[11:19]],
                }
    if len(results) != len(configs):
        print(f"{name}: {len(configs) - len(results)} configurations gave no result")
        failed = True
    return None if failed else results


if __name__ == "__main__":
    sys.exit(main())

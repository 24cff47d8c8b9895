#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vectors.py : stimulus and model bank images for the spectrum unit test
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from antthrush_model import fft, spectrum  # noqa: E402


def case_points(case, seed):
    """Signal and code points of one case, complex, within 16 bits."""
    rng = np.random.default_rng(seed)
    count = fft.POINTS
    if case == "peak":
        code = (rng.integers(0, 2, count) * 2 - 1) * 16384 + 0j
        lag = int(rng.integers(0, count))
        noise = rng.normal(0, 5000, count) + 1j * rng.normal(0, 5000, count)
        signal = 0.15 * np.roll(code, lag) + noise
    elif case == "random":
        code = rng.integers(-32768, 32768, count) + 1j * rng.integers(-32768, 32768, count)
        signal = rng.integers(-32768, 32768, count) + 1j * rng.integers(-32768, 32768, count)
    elif case == "small":
        code = rng.integers(-3, 4, count) + 1j * rng.integers(-3, 4, count)
        signal = rng.integers(-2, 3, count) + 1j * rng.integers(-2, 3, count)
    elif case == "sparse":
        # one signal point of 1: every forward output lies within -2 to 1,
        # the narrowest width (2 bits) that a transform can report but zero
        code = (rng.integers(0, 2, count) * 2 - 1) * 16384 + 0j
        signal = np.zeros(count, dtype=complex)
        signal[int(rng.integers(0, count))] = 1
    elif case == "extreme":
        code = np.full(count, -32768 - 32768j)
        signal = np.full(count, -32768 - 32768j)
    else:
        raise SystemExit(f"unknown case {case}")

    def limit(values):
        return (np.clip(np.round(values.real), -32768, 32767)
                + 1j * np.clip(np.round(values.imag), -32768, 32767))

    return limit(signal), limit(code)


def write_groups(path, points):
    real, imag = spectrum.point_arrays(points)
    values = fft.point_value(real, imag)
    with open(path, "w") as handle:
        for group in range(fft.GROUPS):
            handle.write("".join(f"{int(value):08x}" for value in values[8 * group:8 * group + 8]) + "\n")


def write_images(path, real, imag):
    with open(path, "w") as handle:
        for image in fft.bank_images(real, imag):
            for word in image:
                handle.write(f"{word:016x}\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the stimulus and model bank images of one case.")
    parser.add_argument("case", choices=["peak", "random", "small", "sparse", "extreme"])
    parser.add_argument("seed", type=int)
    parser.add_argument("directory", type=Path)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)
    out = arguments.directory

    table = fft.host_twiddles()
    signal_points, code_points = case_points(arguments.case, arguments.seed)
    with open(out / "twiddle.hex", "w") as handle:
        for word in fft.twiddle_words(table):
            handle.write(f"{word:016x}\n")
    write_groups(out / "code_points.hex", code_points)
    write_groups(out / "signal_points.hex", signal_points)

    code = spectrum.forward(code_points, table)
    signal = spectrum.forward(signal_points, table)
    shift = spectrum.product_shift(signal, code)
    write_images(out / "expected_code.hex", code.real, code.imag)
    write_images(out / "expected_forward.hex", signal.real, signal.imag)
    write_images(out / "expected_product.hex", *spectrum.product_step(signal, code, shift))
    result = spectrum.correlate_spectra(signal, code, table)
    write_images(out / "expected_inverse.hex", result.real, result.imag)
    with open(out / "expected_results.txt", "w") as handle:
        handle.write(f"{result.peak_index} {result.peak_power} {result.power_mean} "
                     f"{result.exponent} {code.exponent}\n")
    print(f"{arguments.case}: peak index {result.peak_index}, power {result.peak_power}, "
          f"mean {result.power_mean}, exponent {result.exponent}, code exponent {code.exponent}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_second_peak.py : second-peak search against a brute-force reference
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from antthrush_model import fft, spectrum  # noqa: E402

POINTS = fft.POINTS
HALF = POINTS // 2


# ===========================================================================
# Reference
# ===========================================================================

def reference_peaks(power):
    """First and second peak by a plain scan of every lag, as the specification words them."""
    power = [int(value) for value in power]
    first = 0
    for lag in range(1, POINTS):
        if power[lag] > power[first]:
            first = lag
    second = None
    for lag in range(POINTS):
        difference = abs(lag - first)
        if min(difference, POINTS - difference) < spectrum.SECOND_PEAK_DISTANCE:
            continue
        if second is None or power[lag] > power[second]:
            second = lag
    return first, second, power[second]


# ===========================================================================
# Cases
# ===========================================================================

def triangle(power, lag, height, width=1.6):
    """Correlation peak of one satellite, power falling off over about a chip."""
    for offset in range(-3, 4):
        level = max(0.0, 1.0 - abs(offset) / width)
        index = (lag + offset) % POINTS
        power[index] = max(power[index], int(height * level * level))


def noise(rng, level):
    real = rng.normal(0, level, POINTS).round().astype(np.int64)
    imag = rng.normal(0, level, POINTS).round().astype(np.int64)
    return real * real + imag * imag


def hand_cases():
    """Named power arrays with the lag that the second peak must have, or None to take the reference."""
    cases = []

    power = np.zeros(POINTS, dtype=np.int64)
    power[[0, 16382, 16381]] = (9000, 8000, 7000)
    cases.append(("wrap: first at 0, lags 16382 (distance 2) and 16381 (distance 3)", power, 16381))

    power = np.zeros(POINTS, dtype=np.int64)
    power[[16383, 1, 2]] = (9000, 8000, 7000)
    cases.append(("wrap: first at 16383, lags 1 (distance 2) and 2 (distance 3)", power, 2))

    power = np.zeros(POINTS, dtype=np.int64)
    power[[5000, 5002, 4998, 5003, 4997]] = (9000, 8500, 8500, 7000, 7000)
    cases.append(("distances 2 and 3 on both sides, equal powers at 4997 and 5003", power, 4997))

    power = np.zeros(POINTS, dtype=np.int64)
    power[[8191, 8193, 8194, 8188]] = (9000, 8000, 7000, 7000)
    cases.append(("first at 8191, across the stream boundary to 8193 and 8194", power, 8188))

    power = np.zeros(POINTS, dtype=np.int64)
    power[[8192, 8190, 8189, 8195]] = (9000, 8000, 7000, 7000)
    cases.append(("first at 8192, across the stream boundary to 8190 and 8189", power, 8189))

    power = np.zeros(POINTS, dtype=np.int64)
    power[[700, 9000, 8192 + 700]] = 250000
    cases.append(("equal powers at 700, 8892 and 9000: first 700, second 8892", power, 8892))

    power = np.zeros(POINTS, dtype=np.int64)
    power[[700, 701, 12000, 300]] = (250000, 250000, 100, 100)
    cases.append(("equal first powers at 700 and 701, equal seconds at 300 and 12000", power, 300))

    power = np.full(POINTS, 5, dtype=np.int64)
    cases.append(("every power equal: first 0, second 3", power, 3))

    power = np.full(POINTS, 2 ** 31, dtype=np.int64)
    cases.append(("every power at full scale", power, 3))

    # the five excluded lags outrank q, which is sixth, all in one stream
    power = np.ones(POINTS, dtype=np.int64)
    power[[4000, 3999, 4001, 3998, 4002, 6000]] = (900, 800, 700, 600, 500, 400)
    power[8192 + 6000] = 400
    cases.append(("five excluded lags above q in the top stream, q sixth, tie with the bottom", power, 6000))

    power = np.ones(POINTS, dtype=np.int64)
    power[[12000, 11999, 12001, 11998, 12002, 9000]] = (900, 800, 700, 600, 500, 400)
    cases.append(("five excluded lags above q in the bottom stream, q sixth", power, 9000))

    power = np.ones(POINTS, dtype=np.int64)
    power[[0, 1, 2, 16382, 16383, 16380]] = (900, 800, 700, 600, 500, 400)
    cases.append(("five excluded lags across the wrap, q sixth at 16380", power, 16380))

    # seven points at equal power in one stream, q ranked by lag among them
    power = np.ones(POINTS, dtype=np.int64)
    power[[100, 101, 102, 98, 99, 103, 200, 50]] = 1000
    cases.append(("eight equal powers, first at 50, second at 98", power, 98))

    rng = np.random.default_rng(11)
    power = noise(rng, 300)
    triangle(power, 2500, 4.0e8)
    triangle(power, 2505, 3.9e8)
    cases.append(("two satellites of similar power 5 lags apart", power, None))

    power = noise(rng, 300)
    triangle(power, 14000, 4.0e8)
    triangle(power, 10, 4.0e8)
    cases.append(("two satellites of equal power, one at the wrap", power, None))

    power = noise(rng, 300)
    triangle(power, 16383, 4.0e8)
    triangle(power, 3, 3.0e8)
    cases.append(("two satellites 4 lags apart across the wrap", power, None))
    return cases


def random_cases(count, seed):
    """Noise of several widths, some so narrow that most powers tie, some with a satellite."""
    rng = np.random.default_rng(seed)
    cases = []
    for case in range(count):
        kind = case % 4
        if kind == 0:
            real = rng.integers(-32768, 32768, POINTS)
            imag = rng.integers(-32768, 32768, POINTS)
            power = real * real + imag * imag
        elif kind == 1:
            real = rng.integers(-2, 3, POINTS)
            imag = rng.integers(-2, 3, POINTS)
            power = real * real + imag * imag
        elif kind == 2:
            power = noise(rng, 500)
            triangle(power, int(rng.integers(0, POINTS)), float(rng.uniform(1e7, 1e9)))
        else:
            power = noise(rng, 500)
            lag = int(rng.integers(0, POINTS))
            height = float(rng.uniform(1e7, 1e9))
            triangle(power, lag, height)
            triangle(power, (lag + int(rng.integers(3, 9)) * int(rng.choice((-1, 1)))) % POINTS,
                     height * float(rng.uniform(0.95, 1.0)))
        cases.append((f"random case {case}", power.astype(np.int64), None))
    return cases


# ===========================================================================
# Checks
# ===========================================================================

def model_search(power, first, candidates, distance):
    return spectrum.second_peak(power, first, distance)


def unit_search(power, first, candidates, distance):
    return spectrum.candidate_search(power, first, candidates, distance)


SEARCHES = {"model": model_search, "peak unit": unit_search}


def search_checks(cases, searches=SEARCHES, candidates=spectrum.CANDIDATES,
                  distance=spectrum.SECOND_PEAK_DISTANCE):
    failures = []
    for name, power, expected in cases:
        first, second, second_power = reference_peaks(power)
        if expected is not None and second != expected:
            failures.append(f"{name}: reference gives {second}, the case expects {expected}")
        for search_name, search in searches.items():
            found = search(power, first, candidates, distance)
            if found != (second, second_power):
                failures.append(f"{name}: {search_name} gives lag {found[0]} power {found[1]}, "
                                f"reference lag {second} power {second_power}")
    return failures


# ===========================================================================
# Deliberately broken searches, each of which the checks must reject
# ===========================================================================

def linear_distance(power, first, candidates, distance):
    power = np.asarray(power, dtype=np.int64)
    eligible = np.abs(np.arange(POINTS) - first) >= distance
    index = int(np.argmax(np.where(eligible, power, -1)))
    return index, int(power[index])


def bottom_wins_ties(power, first, candidates, distance):
    top = spectrum.second_peak(np.concatenate([power[:HALF], np.full(HALF, -1)]), first, distance)
    bottom = spectrum.second_peak(np.concatenate([np.full(HALF, -1), power[HALF:]]), first, distance)
    return bottom if bottom[1] >= top[1] else top


def arrival_ties(power, first, candidates, distance):
    held = []
    for lag in range(HALF):
        for stream in range(2):
            point = (int(power[lag + stream * HALF]), lag + stream * HALF)
            place = next((rank for rank, entry in enumerate(held) if point[0] > entry[0]), len(held))
            held.insert(place, point)
            del held[candidates:]
    eligible = [entry for entry in held if spectrum.circular_distance(first, entry[1]) >= distance]
    best = eligible[0] if eligible else (0, 0)
    return best[1], best[0]


MUTANTS = {
    "distance of 2 eligible (distance check)":
        lambda cases: search_checks(cases, SEARCHES, distance=2),
    "five candidates (depth check)":
        lambda cases: search_checks(cases, {"peak unit": unit_search}, candidates=5),
    "distance without the wrap (wrap check)":
        lambda cases: search_checks(cases, {"linear": linear_distance}),
    "bottom stream wins a tie (tie check)":
        lambda cases: search_checks(cases, {"bottom first": bottom_wins_ties}),
    "list ties ranked by arrival (list tie check)":
        lambda cases: search_checks(cases, {"arrival order": arrival_ties}),
}


def run_mutants(cases):
    escaped = []
    for name, run in MUTANTS.items():
        failures = run(cases)
        print(f"mutant '{name}': {'caught' if failures else 'NOT CAUGHT'}"
              + (f" ({failures[0]})" if failures else ""))
        if not failures:
            escaped.append(name)
    return escaped


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks the second-peak search against a plain scan of every lag.")
    parser.add_argument("--cases", type=int, default=40, help="random cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--candidates", type=int, default=spectrum.CANDIDATES,
                        help="candidates of the searches under test, the peak among them")
    parser.add_argument("--distance", type=int, default=spectrum.SECOND_PEAK_DISTANCE,
                        help="smallest eligible distance of the searches under test")
    parser.add_argument("--skip-mutants", action="store_true",
                        help="skip the run of each check on a broken search that it must reject")
    arguments = parser.parse_args()

    hand = hand_cases()
    cases = hand + random_cases(arguments.cases, arguments.seed)
    failures = search_checks(cases, candidates=arguments.candidates, distance=arguments.distance)
    print(f"search: {len(hand)} hand-made and {arguments.cases} random cases, "
          f"{arguments.candidates} candidates, distance {arguments.distance} and more eligible, "
          f"{'pass' if not failures else 'FAIL'}")
    for failure in failures:
        print(f"FAIL {failure}")

    escaped = [] if arguments.skip_mutants else run_mutants(hand)
    for name in escaped:
        print(f"FAIL mutant '{name}' passed every check")

    if failures or escaped:
        print("check_second_peak: FAIL")
        return 1
    print("check_second_peak: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

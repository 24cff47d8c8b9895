#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py : generates the testbench vector files
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from antthrush_model import chip  # noqa: E402
from antthrush_model import frontend  # noqa: E402
from antthrush_model import regs  # noqa: E402
from antthrush_model import spectrum  # noqa: E402

# ---------------------------------------------------------------------------
# Signal constants
# ---------------------------------------------------------------------------

SAMPLE_RATE = 16.368e6
POINT_RATE = 16.384e6
L1_FREQUENCY = 1575.42e6
L5_FREQUENCY = 1176.45e6
L1_CHIP_RATE = 1.023e6
L5_CHIP_RATE = 10.23e6
L1_CHIPS = 1023
L5_CHIPS = 10230
SPEED_OF_LIGHT = 299792458.0
IONOSPHERE_RATIO = (L1_FREQUENCY / L5_FREQUENCY) ** 2
POINTS = 16384

CAPTURE_SAMPLES = 32768

# The capture may start up to this many samples after the START request is
# handed over: a word of 16 samples plus the request and enable crossings.
WINDOW = 64
STREAM_SAMPLES = CAPTURE_SAMPLES + WINDOW

# Quantizer threshold of the 2-bit front end, in noise standard deviations
THRESHOLD = 1.0

SEED = 7

# ---------------------------------------------------------------------------
# Code generators, stage 1 first, output from the last stage
# ---------------------------------------------------------------------------

G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)
XA_TAPS = (9, 10, 12, 13)
XB_TAPS = (1, 3, 4, 6, 7, 8, 12, 13)
XA_SHORT_CYCLE = 8190


def shift_register(taps, state, count):
    state = list(state)
    output = np.zeros(count, dtype=np.int8)
    for chip_index in range(count):
        output[chip_index] = state[-1]
        feedback = 0
        for tap in taps:
            feedback ^= state[tap - 1]
        state = [feedback] + state[:-1]
    return output, state


def advance(taps, stages, chips):
    _, state = shift_register(taps, [1] * stages, chips)
    return state


def l1_code(g2_delay):
    g1, _ = shift_register(G1_TAPS, [1] * 10, L1_CHIPS)
    g2, _ = shift_register(G2_TAPS, [1] * 10, L1_CHIPS)
    return g1 ^ np.roll(g2, g2_delay)


def l5_code(xb_start):
    xa, _ = shift_register(XA_TAPS, [1] * 13, XA_SHORT_CYCLE)
    xa = np.concatenate([xa, xa[:L5_CHIPS - XA_SHORT_CYCLE]])
    xb, _ = shift_register(XB_TAPS, xb_start, L5_CHIPS)
    return xa ^ xb


def pack_state(state):
    """Register field of a generator state: the output stage in bit 0, stage 1 on top."""
    value = 0
    for bit in state:
        value = (value << 1) | int(bit)
    return value


def self_test_codes():
    # first ten chips of C/A PRN 1 to 4 and the Q5 and I5 start states of PRN 1
    first_chips = {5: 0o1440, 6: 0o1620, 7: 0o1710, 8: 0o1744}
    for delay, octal in first_chips.items():
        chips = l1_code(delay)[:10]
        assert int("".join(str(bit) for bit in chips), 2) == octal, delay
    assert "".join(map(str, advance(XB_TAPS, 13, 1701))) == "1001011001100"
    assert "".join(map(str, advance(XB_TAPS, 13, 266))) == "0101011100100"
    assert pack_state(advance(XB_TAPS, 13, 1701)) == 0x12CC


# ---------------------------------------------------------------------------
# Synthetic satellites
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Satellite:
    name: str
    xb_advance: int       # XB start state as chips advanced from all ones
    g2_delay: int         # C/A G2 delay in chips
    lag: float            # L5 correlation peak, points after stream sample 0
    doppler: float        # L5 carrier Doppler, Hz
    secondary: tuple      # L5 secondary-code signs of the three periods
    ionosphere: float     # L1 group delay of the ionosphere, m
    snr_db: float         # signal to noise per sample and band
    phase: float          # satellite carrier phase, cycles
    l1_sign: int          # L1 navigation data sign

    @property
    def relative_doppler(self):
        return self.doppler / L5_FREQUENCY

    @property
    def xb_start(self):
        return advance(XB_TAPS, 13, self.xb_advance)

    def l5_delay(self):
        # the resampler takes the input sample at or before each point, which
        # delays the code by half an input sample on average
        return self.lag / POINT_RATE - 0.5 / SAMPLE_RATE

    def geometric_delay(self):
        return self.l5_delay() - self.ionosphere * IONOSPHERE_RATIO / SPEED_OF_LIGHT


# Satellite A has its code phase near the end of the period, so that the lag
# wraps and the peak lies near lag 16,383, and a secondary-code sign change
# inside the capture, which needs ROTATE. Its L1 signal, with the data bit
# inverted, is the one the lanes refine. Satellite C has a code delay halfway
# between two lags and changes sign between the second and third period.
# B is a further satellite in the same capture.
SATELLITES = (
    Satellite("A", xb_advance=1701, g2_delay=5, lag=16370.0, doppler=1830.0,
              secondary=(-1, 1, -1), ionosphere=7.25, snr_db=-17.0, phase=0.31, l1_sign=-1),
    Satellite("B", xb_advance=323, g2_delay=6, lag=4321.0, doppler=-2745.0,
              secondary=(1, 1, 1), ionosphere=4.0, snr_db=-19.0, phase=0.77, l1_sign=-1),
    Satellite("C", xb_advance=5292, g2_delay=7, lag=9876.5, doppler=640.0,
              secondary=(1, 1, -1), ionosphere=9.0, snr_db=-14.0, phase=0.05, l1_sign=1),
)

# Each refinement round of the workload: satellite, the lane set to its true
# ionospheric delay, and the whole chips from the reference chip to lane 0.
# Satellite B has a negative Doppler, and its lanes sit 12 chips after their
# reference chips, near the 16-chip limit.
ROUNDS = ((SATELLITES[0], 3, 1), (SATELLITES[1], 2, 12))

# The step keeps every other lane at least 30 degrees from the true lane's
# L1 to L5 phase relation, up to three lanes away.
IONOSPHERE_STEP = 2.01


def satellite_signal(satellite, count):
    """Complex baseband of L1 and L5 for stream samples 0 to count-1, unit noise."""
    time = np.arange(count) / SAMPLE_RATE
    scale = 1.0 + satellite.relative_doppler
    amplitude = np.sqrt(2.0 * 10.0 ** (satellite.snr_db / 10.0))

    l5_delay = satellite.l5_delay()
    geometric = satellite.geometric_delay()
    l1_delay = geometric + satellite.ionosphere / SPEED_OF_LIGHT

    l5_chip = L5_CHIP_RATE * scale * (time - l5_delay)
    l5_period = np.floor(l5_chip / L5_CHIPS).astype(int)
    assert l5_period.min() >= -1 and l5_period.max() <= 1
    secondary = np.array(satellite.secondary)[l5_period + 1]
    l5_chips = 1 - 2 * l5_code(satellite.xb_start).astype(float)
    l5_index = np.floor(l5_chip).astype(int) % L5_CHIPS
    l5_phase = carrier_phase(satellite, L5_FREQUENCY, geometric,
                             satellite.ionosphere * IONOSPHERE_RATIO, time)
    l5 = amplitude * secondary * l5_chips[l5_index] * np.exp(2j * np.pi * l5_phase)

    l1_chip = L1_CHIP_RATE * scale * (time - l1_delay)
    l1_chips = 1 - 2 * l1_code(satellite.g2_delay).astype(float)
    l1_index = np.floor(l1_chip).astype(int) % L1_CHIPS
    l1_phase = carrier_phase(satellite, L1_FREQUENCY, geometric, satellite.ionosphere, time)
    l1 = amplitude * satellite.l1_sign * l1_chips[l1_index] * np.exp(2j * np.pi * l1_phase)
    return l1, l5


def carrier_phase(satellite, frequency, geometric, ionosphere, time):
    # the ionosphere advances the carrier by as much as it delays the code
    doppler = satellite.relative_doppler * frequency
    return satellite.phase - frequency * (geometric - ionosphere / SPEED_OF_LIGHT) + doppler * time


def quantize(values):
    """Sign and magnitude bits of a 2-bit component."""
    sign = (values < 0).astype(np.uint8)
    magnitude = (np.abs(values) > THRESHOLD).astype(np.uint8)
    return sign, magnitude


def make_stream(random):
    l1 = random.normal(size=STREAM_SAMPLES) + 1j * random.normal(size=STREAM_SAMPLES)
    l5 = random.normal(size=STREAM_SAMPLES) + 1j * random.normal(size=STREAM_SAMPLES)
    for satellite in SATELLITES:
        l1_signal, l5_signal = satellite_signal(satellite, STREAM_SAMPLES)
        l1 += l1_signal
        l5 += l5_signal

    # fe_data bits: magnitude below sign, L1 I, L1 Q, L5 I, L5 Q from bit 0
    byte = np.zeros(STREAM_SAMPLES, dtype=np.uint8)
    for values, bit in ((l1.real, 0), (l1.imag, 2), (l5.real, 4), (l5.imag, 6)):
        sign, magnitude = quantize(values)
        byte |= (magnitude << bit) | (sign << (bit + 1))
    return byte


# ---------------------------------------------------------------------------
# Host settings
# ---------------------------------------------------------------------------

def twiddle_table():
    """TWIDDLE_DATA words of W^1 to W^2048 in loading order."""
    words = []
    for power in range(1, 2049):
        angle = -2.0 * np.pi * power / POINTS
        real = min(int(np.floor(32768.0 * np.cos(angle) + 0.5)), 32767)
        imaginary = min(int(np.floor(32768.0 * np.sin(angle) + 0.5)), 32767)
        words.append(((real & 0xFFFF) << 16) | (imaginary & 0xFFFF))
    return words


def doppler_word(frequency):
    return int(round(frequency / SAMPLE_RATE * 2 ** 28)) & 0xFFFFFF


def fold_of(satellite):
    """FOLD and ROTATE for a satellite, and the Doppler offset of its cells.

    With d0 = d2 the two milliseconds fold with s = d0 d1. Where d0 differs
    from d1 the half-bin offset turns the second millisecond by half a turn,
    so the fold sign is reversed as well, and the offset is -500 Hz because
    the code turns by exp(+j pi m / 16384). Where d0 differs from d2 the
    host may take s = 0, but s = d1 d2 keeps the part of the period after
    the sign change, and the workload takes it to run FOLD = 1.
    """
    d0, d1, d2 = satellite.secondary
    rotate = d0 != d1
    offset = chip.ROTATE_DOPPLER_SIGN * 500.0 if rotate else 0.0
    if d0 != d2:
        sign = d1 * d2
    else:
        sign = d0 * d1
        if rotate:
            sign = -sign
    return (0 if sign > 0 else 1), rotate, offset


def job_list():
    """Job list of the workload: capture, then code and cell of satellites A and C."""
    entries = [regs.CAPTURE << 28]
    cells = []
    for satellite in (SATELLITES[0], SATELLITES[2]):
        fold, rotate, offset = fold_of(satellite)
        frequency = satellite.doppler + offset
        entries.append((regs.CODE << 28) | (int(rotate) << 13) | pack_state(satellite.xb_start))
        entries.append((regs.CELL << 28) | (fold << 24) | doppler_word(frequency))
        cells.append((satellite, frequency))
    entries.append(regs.END << 28)
    return entries, cells


def lane_registers(offset, satellite, true_lane, ahead):
    """Lane registers for a satellite with the capture starting at stream sample offset."""
    scale = 1.0 + satellite.relative_doppler
    start = offset / SAMPLE_RATE
    geometric = satellite.geometric_delay()
    hypotheses = [satellite.ionosphere + (true_lane - lane) * IONOSPHERE_STEP for lane in range(2)]

    def code_phase(chip_rate, ionosphere):
        return chip_rate * scale * (start - geometric - ionosphere / SPEED_OF_LIGHT)

    def phase(frequency, ionosphere):
        value = carrier_phase(satellite, frequency, geometric, ionosphere, np.array([start]))[0]
        return int(np.floor((value % 1.0) * 2 ** 32)) & 0xFFFFFFFF

    values = {}
    l1_phases = [code_phase(L1_CHIP_RATE, ionosphere) for ionosphere in hypotheses]
    l5_phases = [code_phase(L5_CHIP_RATE, ionosphere * IONOSPHERE_RATIO) for ionosphere in hypotheses]
    l1_reference = int(np.floor(l1_phases[0])) - ahead
    l5_reference = int(np.floor(l5_phases[0])) - ahead
    l1_step = int(round((l1_phases[1] - l1_phases[0]) * 2 ** 28))
    l5_step = int(round((l5_phases[1] - l5_phases[0]) * 2 ** 28))
    values[regs.L1_CODE_BASE] = int(round((l1_phases[0] - l1_reference) * 2 ** 28))
    values[regs.L1_CODE_STEP] = l1_step
    values[regs.L5_CODE_BASE] = int(round((l5_phases[0] - l5_reference) * 2 ** 28))
    values[regs.L5_CODE_STEP] = l5_step
    assert values[regs.L5_CODE_BASE] + 7 * l5_step < 16 << 28

    values[regs.L1_CODE_RATE] = int(round(L1_CHIP_RATE * scale / SAMPLE_RATE * 2 ** 32))
    values[regs.L5_CODE_RATE] = int(round(L5_CHIP_RATE * scale / SAMPLE_RATE * 2 ** 32))
    l1_doppler = satellite.relative_doppler * L1_FREQUENCY
    values[regs.L1_CARRIER_RATE] = int(round(l1_doppler / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF
    values[regs.L5_CARRIER_RATE] = int(round(satellite.doppler / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF

    l1_base = phase(L1_FREQUENCY, hypotheses[0])
    l5_base = phase(L5_FREQUENCY, hypotheses[0] * IONOSPHERE_RATIO)
    values[regs.L1_PHASE_BASE] = l1_base
    values[regs.L1_PHASE_STEP] = (phase(L1_FREQUENCY, hypotheses[1]) - l1_base) & 0xFFFFFFFF
    values[regs.L5_PHASE_BASE] = l5_base
    values[regs.L5_PHASE_STEP] = (phase(L5_FREQUENCY, hypotheses[1] * IONOSPHERE_RATIO) - l5_base) & 0xFFFFFFFF

    # generator states at the reference chips
    l1_chip = l1_reference % L1_CHIPS
    g1 = advance(G1_TAPS, 10, l1_chip)
    g2 = advance(G2_TAPS, 10, (l1_chip - satellite.g2_delay) % L1_CHIPS)
    values[regs.L1_STATE] = pack_state(g1) | (pack_state(g2) << 10)

    period = l5_reference // L5_CHIPS
    l5_chip = l5_reference % L5_CHIPS
    xa = advance(XA_TAPS, 13, l5_chip % XA_SHORT_CYCLE)
    _, xb = shift_register(XB_TAPS, satellite.xb_start, l5_chip)
    values[regs.L5_STATE] = pack_state(xa) | (pack_state(xb) << 13)
    signs = satellite.secondary[period + 1:] + (satellite.secondary[-1],) * (period + 1)
    negative = [1 if sign < 0 else 0 for sign in signs[:3]]
    values[regs.L5_CHIP] = l5_chip | (negative[0] << 14) | (negative[1] << 15) | (negative[2] << 16)
    values[regs.L5_XB_INIT] = pack_state(satellite.xb_start)
    return values


def stress_registers(random):
    """Lane registers away from any satellite, within the lanes' limits.

    The code rates are off the nominal ones, so that the code fractions of
    the groups sweep every value, and the offsets reach 15 chips.
    """
    values = {}
    values[regs.L1_CODE_RATE] = int(0.0625 * 1.013 * 2 ** 32)
    values[regs.L5_CODE_RATE] = int(0.7 * 2 ** 32)
    values[regs.L1_CARRIER_RATE] = int(random.integers(-2 ** 22, 2 ** 22)) & 0xFFFFFFFF
    values[regs.L5_CARRIER_RATE] = int(random.integers(-2 ** 22, 2 ** 22)) & 0xFFFFFFFF
    for base, step in ((regs.L1_CODE_BASE, regs.L1_CODE_STEP), (regs.L5_CODE_BASE, regs.L5_CODE_STEP)):
        values[step] = int(random.integers(0, 2 ** 28 // 7))
        values[base] = int(random.integers(13 * 2 ** 28, 15 * 2 ** 28 - 7 * values[step]))
    for address in (regs.L1_PHASE_BASE, regs.L1_PHASE_STEP, regs.L5_PHASE_BASE, regs.L5_PHASE_STEP):
        values[address] = int(random.integers(0, 2 ** 32))
    values[regs.L1_STATE] = int(random.integers(1, 2 ** 10)) | (int(random.integers(1, 2 ** 10)) << 10)
    values[regs.L5_STATE] = int(random.integers(1, 2 ** 13)) | (int(random.integers(1, 2 ** 13)) << 13)
    values[regs.L5_CHIP] = int(random.integers(XA_SHORT_CYCLE - 40, L5_CHIPS)) | (0b101 << 14)
    values[regs.L5_XB_INIT] = int(random.integers(1, 2 ** 13))
    return values


# ---------------------------------------------------------------------------
# Expected values
# ---------------------------------------------------------------------------

def true_lag(satellite, offset):
    return satellite.lag - offset * POINT_RATE / SAMPLE_RATE


def check_cells(results, cells, offset):
    """The strong cells must find their satellite at its true lag."""
    for index, (satellite, frequency) in enumerate(cells):
        lag = true_lag(satellite, offset)
        found = results[regs.PEAK_INDEX + 4 * index]
        if abs(lag - round(lag)) < 0.25:
            allowed = {int(round(lag)) % POINTS}
        else:
            allowed = {int(np.floor(lag)) % POINTS, int(np.ceil(lag)) % POINTS}
        assert found in allowed, (satellite.name, offset, found, lag)


# Row flags of the expected values; round r writes with flag 3 + 2r and
# reads with flag 4 + 2r
EXPECTED_READ = 0
CODE_EXPONENT_AFTER = 2
ROUND_WRITE = 3
ROUND_READ = 4


def expected_rows(model, stream, jobs, cells, stress):
    rows = []
    refine = [regs.REFINE << 28, regs.END << 28]
    for offset in range(WINDOW):
        capture = stream[offset:offset + CAPTURE_SAMPLES]
        results = model.run_list(jobs, capture)
        codes = dict(model.code_exponents)
        check_cells(results, cells, offset)

        block = [(EXPECTED_READ, address, value) for address, value in sorted(results.items())]
        block += [(CODE_EXPONENT_AFTER, entry, value) for entry, value in sorted(codes.items())]
        settings = [lane_registers(offset, satellite, true_lane, ahead)
                    for satellite, true_lane, ahead in ROUNDS]
        settings.append(stress)
        for number, lanes in enumerate(settings):
            model.write_lane_registers(lanes)
            refined = model.run_list(refine, capture)
            if number < len(ROUNDS):
                true_lane = ROUNDS[number][1]
                assert refined[regs.BEST_LANE] == true_lane, (number, offset, refined[regs.BEST_LANE])
            block += [(ROUND_WRITE + 2 * number, address, value) for address, value in sorted(lanes.items())]
            block += [(ROUND_READ + 2 * number, address, value) for address, value in sorted(refined.items())]
        rows.append(block)
    lengths = {len(block) for block in rows}
    assert len(lengths) == 1, lengths
    return rows


def without_second_peak(blocks):
    """Rows of the original revision, which has no second-peak words."""
    second = range(regs.SECOND_INDEX, regs.SECOND_INDEX + 2 * regs.CELL_SLOTS)
    return [[(flag, address, value) for flag, address, value in block
             if not (flag == EXPECTED_READ and address in second)] for block in blocks]


# ---------------------------------------------------------------------------
# Peak unit cases of the second-peak revision
# ---------------------------------------------------------------------------

# Each case is a background point, given to every lag, and the points that
# differ from it, as lag: (I, Q). Lag L comes from the top half of butterfly
# L and lag L + 8192 from the bottom half. Powers 250,000 are reached in
# three ways to show that only I^2 + Q^2 ranks a point.
PEAK_CASES = (
    ((0, 0), {0: (300, 0), 16382: (290, 0), 16381: (280, 0)}),
    ((0, 0), {16383: (300, 0), 1: (290, 0), 2: (280, 0)}),
    ((0, 0), {5000: (300, 0), 5002: (290, 0), 4998: (-290, 0), 5003: (0, 280), 4997: (280, 0)}),
    ((0, 0), {8191: (300, 0), 8193: (290, 0), 8194: (280, 0), 8188: (0, -280)}),
    ((0, 0), {8192: (300, 0), 8190: (290, 0), 8189: (280, 0), 8195: (280, 0)}),
    ((0, 0), {700: (300, -400), 9000: (-400, 300), 8892: (500, 0)}),
    ((3, 4), {}),
    ((-32768, -32768), {}),
    ((1, 0), {4000: (30, 0), 3999: (29, 0), 4001: (28, 0), 3998: (27, 0), 4002: (26, 0),
              6000: (20, 0), 14192: (0, 20)}),
    ((1, 0), {12000: (30, 0), 11999: (29, 0), 12001: (28, 0), 11998: (27, 0), 12002: (26, 0),
              9000: (20, 0)}),
    ((1, 0), {0: (30, 0), 1: (29, 0), 2: (28, 0), 16382: (27, 0), 16383: (26, 0), 16380: (20, 0)}),
    ((0, 0), {1: (-5, 0)}),
    ((-7, 7), {100: (-20, 20), 101: (20, 20), 102: (20, -20), 98: (28, 4), 99: (4, 28),
               103: (20, 20), 200: (-28, -4), 50: (-4, -28)}),
)


def peak_case_rows():
    points = []
    expected = []
    for case, (background, changed) in enumerate(PEAK_CASES):
        real = np.full(POINTS, background[0], dtype=np.int64)
        imag = np.full(POINTS, background[1], dtype=np.int64)
        points.append((case << 52) | (background[0] & 0xFFFF) << 16 | (background[1] & 0xFFFF))
        for lag, (point_real, point_imag) in sorted(changed.items()):
            real[lag] = point_real
            imag[lag] = point_imag
            points.append((case << 52) | (1 << 48) | (lag << 32)
                          | (point_real & 0xFFFF) << 16 | (point_imag & 0xFFFF))
        first, first_power, mean = spectrum.peak_search(real, imag)
        power = real * real + imag * imag
        second, second_power = spectrum.second_peak(power, first)
        assert spectrum.candidate_search(power, first) == (second, second_power), case
        expected.append((case << 128) | (first << 112) | (first_power << 80) | (mean << 48)
                        | (second << 32) | second_power)
    return points, expected


# ---------------------------------------------------------------------------
# Directed lists of the second-peak revision
# ---------------------------------------------------------------------------

# L5 codes of the directed capture, as XB advances from all ones
DIRECTED_CODES = (2020, 5429)

# Noise is 1 per component, so a path of 1.0 lies 15 dB below it
DIRECTED_SCALE = 0.25


@dataclass(frozen=True)
class DirectedCell:
    name: str
    code: int             # index into DIRECTED_CODES
    doppler: float        # Hz, shared by the paths of the cell
    fold: int
    paths: tuple          # (lag, relative amplitude) of each copy of the code
    first: int
    second: int           # None where noise decides it


# The paths of one cell share Doppler and carrier phase, so that their
# correlation peaks add as a chip-wide triangle: a lag one point from a path
# takes 0.38 of its amplitude and a lag two points away none. Each distance
# case puts a stronger lag at distance 1 or 2 than at the expected distance 3.
# The distance case at 5,000 fills all six places of the candidate list,
# five of them with lags that are not candidates. The two satellites have
# the same power and Doppler but different codes.
DIRECTED_CELLS = (
    DirectedCell("first peak at 0, wrap to 16382 and 16381", 0, 1500.0, 0,
                 ((0, 1.0), (16382, 0.75), (16381, 0.3)), 0, 16381),
    DirectedCell("first peak at 16383, wrap to 1 and 2, fold 2", 0, -2500.0, 2,
                 ((16383, 1.0), (1, 0.75), (2, 0.3)), 16383, 2),
    DirectedCell("distances 2 and 3 on both sides of 5000", 0, 3500.0, 0,
                 ((5000, 1.0), (4998, 0.75), (5002, 0.75), (4997, 0.3), (5003, 0.2)), 5000, 4997),
    DirectedCell("first peak at 8191, across the stream boundary", 0, -4500.0, 0,
                 ((8191, 1.0), (8193, 0.75), (8188, 0.45)), 8191, 8188),
    DirectedCell("satellite P beside satellite Q", 0, 640.0, 0, ((11111, 1.0),), 11111, None),
    DirectedCell("satellite Q beside satellite P", 1, 640.0, 0, ((3210, 1.0),), 3210, None),
)

DIRECTED_SEED = 11

# fe_data of the constant capture: L5 I at +3 and L5 Q at -1
CONSTANT_SAMPLE = 0x96

# Lists of the second-peak runs; row flags as in the workload, with job
# entries and the constant sample added
DIRECTED_LIST = 0
CONSTANT_LIST = 1
CONSTANT_RESET_LIST = 2
JOB_ENTRY = 1
CONSTANT_BYTE = 3


def directed_code(index):
    return advance(XB_TAPS, 13, DIRECTED_CODES[index])


def path_signal(cell, lag, amplitude, phase, count):
    """L5 of one copy of a cell's code, with no secondary-code sign change."""
    time = np.arange(count) / SAMPLE_RATE
    scale = 1.0 + cell.doppler / L5_FREQUENCY
    delay = lag / POINT_RATE - 0.5 / SAMPLE_RATE
    chip_phase = L5_CHIP_RATE * scale * (time - delay)
    chips = 1 - 2 * l5_code(directed_code(cell.code)).astype(float)
    index = np.floor(chip_phase).astype(int) % L5_CHIPS
    return DIRECTED_SCALE * amplitude * chips[index] * np.exp(2j * np.pi * (phase + cell.doppler * time))


def directed_stream():
    random = np.random.default_rng(DIRECTED_SEED)
    l1 = random.normal(size=CAPTURE_SAMPLES) + 1j * random.normal(size=CAPTURE_SAMPLES)
    l5 = random.normal(size=CAPTURE_SAMPLES) + 1j * random.normal(size=CAPTURE_SAMPLES)
    for cell in DIRECTED_CELLS:
        phase = random.random()
        for lag, amplitude in cell.paths:
            l5 += path_signal(cell, lag, amplitude, phase, CAPTURE_SAMPLES)

    byte = np.zeros(CAPTURE_SAMPLES, dtype=np.uint8)
    for values, bit in ((l1.real, 0), (l1.imag, 2), (l5.real, 4), (l5.imag, 6)):
        sign, magnitude = quantize(values)
        byte |= (magnitude << bit) | (sign << (bit + 1))
    return byte


def cell_powers(capture, xb_start, doppler, fold, twiddles):
    """Every lag's power of one cell, with the model's first and second peak."""
    table = spectrum.table_arrays(twiddles)
    _, l5_words = frontend.capture_words([int(byte) for byte in capture])
    code, _ = spectrum.code_transform(frontend.code_points(xb_start, False), twiddles)
    points = frontend.load_points(l5_words, doppler, fold)
    result = spectrum.correlate_spectra(spectrum.forward(points, table), code, table)
    power = result.real * result.real + result.imag * result.imag
    assert spectrum.candidate_search(power, result.peak_index) == (result.second_index, result.second_power)
    return power, result


def check_directed(capture, twiddles):
    """Every directed cell must show the case that it is named for."""
    for cell in DIRECTED_CELLS:
        xb_start = pack_state(directed_code(cell.code))
        power, result = cell_powers(capture, xb_start, doppler_word(cell.doppler), cell.fold, twiddles)
        assert result.peak_index == cell.first, (cell.name, result.peak_index)
        if cell.second is None:
            assert result.second_power * 10 < result.peak_power, (cell.name, result.second_power)
            continue
        assert result.second_index == cell.second, (cell.name, result.second_index)
        distance = spectrum.circular_distance(cell.first, cell.second)
        assert distance == spectrum.SECOND_PEAK_DISTANCE, (cell.name, distance)
        near = [(cell.first + offset) % POINTS for offset in (-2, -1, 1, 2)]
        assert max(power[near]) > result.second_power, (cell.name, "no stronger lag within distance 2")


def check_constant(capture, twiddles):
    """The constant capture gives one power at every lag, and zero with FOLD = 1."""
    xb_start = pack_state(directed_code(0))
    power, result = cell_powers(capture, xb_start, 0, 0, twiddles)
    assert power.min() == power.max() > 0 and (result.peak_index, result.second_index) == (0, 3)
    power, result = cell_powers(capture, xb_start, 0, 1, twiddles)
    assert power.max() == 0 and (result.peak_index, result.second_index) == (0, 3)


def directed_lists():
    """Job words of the directed list and of the two lists on the constant capture."""
    directed = []
    for index in range(len(DIRECTED_CODES)):
        directed.append((regs.CODE << 28) | pack_state(directed_code(index)))
        for cell in DIRECTED_CELLS:
            if cell.code == index:
                directed.append((regs.CELL << 28) | (cell.fold << 24) | doppler_word(cell.doppler))
    directed.append(regs.END << 28)
    assert len(directed) <= regs.JOB_ENTRIES

    code = (regs.CODE << 28) | pack_state(directed_code(0))
    constant = [code, (regs.CELL << 28) | (1 << 24), regs.CELL << 28, regs.END << 28]
    constant_reset = [regs.CELL << 28, regs.END << 28]
    return directed, constant, constant_reset


def list_rows(list_number, entries, model, capture):
    rows = [(list_number, JOB_ENTRY, regs.JOB + entry, word) for entry, word in enumerate(entries)]
    if capture is not None:
        results = model.run_list(entries, capture)
        rows += [(list_number, EXPECTED_READ, address, value) for address, value in sorted(results.items())]
        rows += [(list_number, CODE_EXPONENT_AFTER, entry, value)
                 for entry, value in sorted(model.code_exponents.items())]
    return rows


def second_peak_rows(twiddles):
    stream = directed_stream()
    check_directed(stream, twiddles)
    constant = np.full(CAPTURE_SAMPLES, CONSTANT_SAMPLE, dtype=np.uint8)
    check_constant(constant, twiddles)

    directed, constant_list, constant_reset = directed_lists()
    model = chip.Chip(twiddles, revision=regs.SECOND_PEAK_REVISION)
    rows = list_rows(DIRECTED_LIST, directed, model, stream)
    model = chip.Chip(twiddles, revision=regs.SECOND_PEAK_REVISION)
    rows += list_rows(CONSTANT_LIST, constant_list, model, constant)
    rows += [(CONSTANT_LIST, CONSTANT_BYTE, 0, CONSTANT_SAMPLE)]
    rows += list_rows(CONSTANT_RESET_LIST, constant_reset, model, None)
    return stream, rows


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

BANNER = "// generated by tests/cases/generate.py, do not edit"


def write_hex(path, values, digits, note):
    with open(path, "w") as handle:
        handle.write(f"{BANNER}\n// {note}\n")
        for value in values:
            handle.write(f"{value:0{digits}X}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of the chip testbench.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent))
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    self_test_codes()
    random = np.random.default_rng(SEED)

    # register table
    rows = [(access << 64) | (reset << 32) | stored for _, access, reset, stored in regs.register_table()]
    write_hex(out / "registers.hex", rows, 17, "address order: class, reset value, read-back mask")

    # twiddle table
    twiddles = twiddle_table()
    write_hex(out / "twiddle.hex", twiddles, 8, "TWIDDLE_DATA words of W^1 to W^2048")

    # stream and job list
    stream = make_stream(random)
    words = [int.from_bytes(stream[index:index + 8].tobytes(), "little")
             for index in range(0, STREAM_SAMPLES, 8)]
    write_hex(out / "workload_stream.hex", words, 16, "fe_data samples, eight to a word, first in bits 7:0")

    jobs, cells = job_list()
    host = [((regs.JOB + entry) << 32) | word for entry, word in enumerate(jobs)]
    write_hex(out / "workload_host.hex", host, 10, "job list writes: address, data")

    # expected results for every capture offset, from one run of the second-peak revision
    model = chip.Chip(twiddles, revision=regs.SECOND_PEAK_REVISION)
    second_blocks = expected_rows(model, stream, jobs, cells, stress_registers(random))
    for name, blocks in (("", without_second_peak(second_blocks)), ("eco_", second_blocks)):
        flat = [(flag << 40) | (address << 32) | value for block in blocks for flag, address, value in block]
        write_hex(out / f"{name}workload_expect.hex", flat, 11,
                  "per capture offset: flag, address, value. Flags: 0 expected result of the "
                  "list, 2 CODE_EXPONENT after the entry in the address field, 3 + 2r lane "
                  "write and 4 + 2r expected result of refinement round r")

        scenario = [STREAM_SAMPLES, WINDOW, len(blocks[0]), len(host), regs.LANES, len(ROUNDS) + 1]
        write_hex(out / f"{name}workload_scenario.hex", scenario, 8,
                  "stream samples, capture offsets, rows per offset, job list writes, lanes, "
                  "refinement rounds")

    # second-peak revision: register table and peak unit cases
    rows = [(access << 64) | (reset << 32) | stored
            for _, access, reset, stored in regs.register_table(revision=regs.SECOND_PEAK_REVISION)]
    write_hex(out / "eco_registers.hex", rows, 17, "address order: class, reset value, read-back mask")

    points, expected = peak_case_rows()
    write_hex(out / "eco_peak_points.hex", points, 15,
              "per case: case, kind (0 background for every lag, 1 one lag), lag, I, Q")
    write_hex(out / "eco_peak_expect.hex", expected, 34,
              "per case: case, PEAK_INDEX, PEAK_POWER, POWER_MEAN, SECOND_INDEX, SECOND_POWER")

    stream, rows = second_peak_rows(twiddles)
    words = [int.from_bytes(stream[index:index + 8].tobytes(), "little")
             for index in range(0, CAPTURE_SAMPLES, 8)]
    write_hex(out / "eco_directed_stream.hex", words, 16, "fe_data samples, eight to a word, first in bits 7:0")
    write_hex(out / "eco_second_lists.hex",
              [(number << 44) | (flag << 40) | (address << 32) | value for number, flag, address, value in rows], 12,
              "per row: list, flag, address, value. Lists: 0 directed, 1 and 2 on the constant capture. "
              "Flags: 0 expected result, 1 job entry, 2 CODE_EXPONENT after the entry in the address field, "
              "3 fe_data of the constant capture")


if __name__ == "__main__":
    main()

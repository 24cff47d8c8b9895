# ---------------------------------------------------------------------------
# spectrum.py : code spectrum, product, correlation and peak search
# ---------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from . import fft

EXPONENT_LIMIT = 63

# Second peak: the nearest eligible lag, circularly, and the candidates that
# the peak unit keeps, the peak among them
SECOND_PEAK_DISTANCE = 3
CANDIDATES = 6

# Cycles from a start pulse (cycle 0) to the cycle of its done pulse
TRANSFORM_CYCLES = 114699
PRODUCT_CYCLES = 8201


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def point_arrays(points):
    """Points as (I, Q) pairs or a complex array to two int64 arrays."""
    if isinstance(points, np.ndarray) and np.iscomplexobj(points):
        return points.real.astype(np.int64), points.imag.astype(np.int64)
    values = np.asarray(points, dtype=np.int64).reshape(-1, 2)
    return values[:, 0].copy(), values[:, 1].copy()


def table_arrays(twiddles):
    """Twiddle table from TWIDDLE_DATA words, (real, imag) arrays or None (ideal host table)."""
    if twiddles is None:
        return fft.host_twiddles()
    if isinstance(twiddles, tuple):
        return twiddles
    return fft.table_from_words(list(twiddles))


def input_shift(real, imag):
    """Shift of stage 0, from the points as they were written."""
    return fft.stage_shift(fft.width_mask(real, imag))


# ---------------------------------------------------------------------------
# Transforms
# ---------------------------------------------------------------------------

@dataclass
class Spectrum:
    """A forward transform's output in bank order (bit-reversed), with its scaling."""
    real: np.ndarray
    imag: np.ndarray
    exponent: int
    width: int


def forward(points, table):
    real, imag = point_arrays(points)
    result = fft.transform(real, imag, table, False, input_shift(real, imag))
    return Spectrum(result.real, result.imag, result.exponent, result.width)


def product_shift(signal, code):
    """Shift of the product: every product component then lies within +-2^13."""
    return max(0, signal.width + code.width - 14)


def product_step(signal, code, shift):
    """Multiplies the even position of every word, as the product step does.

    The odd positions keep the signal spectrum; inverse stage 0 multiplies
    them on the fly.
    """
    real = signal.real.copy()
    imag = signal.imag.copy()
    even = np.arange(0, fft.POINTS, 2)
    zero = np.zeros(even.size, dtype=np.int64)
    weight = (code.real[even], -code.imag[even])
    sums, _ = fft.butterfly((zero, zero), (real[even], imag[even]), weight, shift, 0)
    real[even], imag[even] = sums
    return real, imag


@dataclass
class Correlation:
    real: np.ndarray
    imag: np.ndarray
    peak_index: int
    peak_power: int
    power_mean: int
    exponent: int
    signal_exponent: int
    product_shift: int
    inverse_exponent: int
    second_index: int
    second_power: int


def peak_search(real, imag):
    """Lag of the highest power (lowest lag on a tie), its power, and the mean power."""
    power = real * real + imag * imag
    index = int(np.argmax(power))
    return index, int(power[index]), int(power.sum()) >> 14


# ---------------------------------------------------------------------------
# Second peak
# ---------------------------------------------------------------------------

def circular_distance(first, second, points=fft.POINTS):
    offset = (np.asarray(second) - first) % points
    return np.minimum(offset, points - offset)


def second_peak(power, first, distance=SECOND_PEAK_DISTANCE):
    """Lag and power of the highest power at least distance lags from first, lowest lag on a tie."""
    power = np.asarray(power, dtype=np.int64)
    eligible = circular_distance(first, np.arange(power.size), power.size) >= distance
    index = int(np.argmax(np.where(eligible, power, -1)))
    return index, int(power[index])


def candidate_search(power, first, candidates=CANDIDATES, distance=SECOND_PEAK_DISTANCE):
    """The second peak as the peak unit finds it, in the pass of the last stage.

    Each cycle brings lag L of the top stream and lag L + 8192 of the bottom
    stream. One list keeps the highest points of both streams in order of
    power, the peak first. A new point goes above a held point of equal
    power only if it is a top point and the held one a bottom point, since
    otherwise the held point has the lower lag. After the pass the first
    eligible point of the list is the second peak.
    """
    half = len(power) // 2
    held = []
    for lag in range(half):
        for stream in range(2):
            point = (int(power[lag + stream * half]), lag + stream * half)
            place = next((rank for rank, entry in enumerate(held)
                          if point[0] > entry[0] or (point[0] == entry[0] and stream == 0 and entry[1] >= half)),
                         len(held))
            held.insert(place, point)
            del held[candidates:]
    eligible = [entry for entry in held if circular_distance(first, entry[1], len(power)) >= distance]
    best = eligible[0] if eligible else (0, 0)
    return best[1], best[0]


def correlate_spectra(signal, code, table):
    shift = product_shift(signal, code)
    real, imag = product_step(signal, code, shift)
    result = fft.transform(real, imag, table, True, 0, (code.real, code.imag), shift)
    index, power, mean = peak_search(result.real, result.imag)
    second_index, second_power = second_peak(result.real * result.real + result.imag * result.imag, index)
    total = signal.exponent + code.exponent + shift + result.exponent
    return Correlation(result.real, result.imag, index, power, mean, min(total, EXPONENT_LIMIT),
                       signal.exponent, shift, result.exponent, second_index, second_power)


# ---------------------------------------------------------------------------
# Unit interface used by the chip model
# ---------------------------------------------------------------------------

def code_transform(points, twiddles=None):
    """Code spectrum and its block exponent."""
    spectrum = forward(points, table_arrays(twiddles))
    return spectrum, spectrum.exponent


def correlate(points, code_spectrum, twiddles=None):
    """PEAK_INDEX, PEAK_POWER, POWER_MEAN, EXPONENT, SECOND_INDEX and SECOND_POWER of one cell."""
    table = table_arrays(twiddles)
    result = correlate_spectra(forward(points, table), code_spectrum, table)
    return (result.peak_index, result.peak_power, result.power_mean, result.exponent,
            result.second_index, result.second_power)


def reference_correlation(points, code_points):
    """Double-precision 16384 x sum of x(n + L) conj(c(n)), the unscaled result."""
    signal = np.fft.fft(_complex(points))
    code = np.fft.fft(_complex(code_points))
    return np.fft.ifft(signal * np.conj(code)) * fft.POINTS


def _complex(points):
    real, imag = point_arrays(points)
    return real + 1j * imag

"""Bit-exact model of the fitter and a floating-point reference for it."""

import math
import random

INTER = 0
SAME = 1
ROWS = 4
COLUMNS = 8

CORDIC_STEPS = 14
ATAN_Q16 = [round(math.atan(2.0 ** -i) * 65536) for i in range(CORDIC_STEPS)]
LOG2_Q10 = [round(math.log2(1 + (2 * j + 1) / 256) * 1024) for j in range(128)]
EXP2_Q9 = [round(512 * 2 ** (-f / 16)) for f in range(16)]
LOG2_COUNT_Q10 = [0] + [round(math.log2(c) * 1024) for c in range(1, 33)]
PI_Q12 = 12868

ITERATIONS = 4
CONVERGED_LSB = 4
SOLVE_SHIFT = 27
D0_LIMIT = 2047
G_LIMIT = (1 << 17) - 1
MAX32 = (1 << 31) - 1
MAX16 = (1 << 15) - 1

STATUS_VALID = 0x01
STATUS_NO_PEAK = 0x02
STATUS_SINGULAR = 0x04
STATUS_PHASE_BAD = 0x08
STATUS_CLIPPED = 0x10
STATUS_CONVERGED = 0x20

# Upper triangle of the 4x4 normal matrix and the right-hand side, as
# accumulator numbers. Basis order: 1, dx, dy, dx^2 + dy^2.
M_INDEX = {(0, 0): 0, (0, 1): 1, (0, 2): 2, (0, 3): 3, (1, 1): 4,
           (1, 2): 5, (1, 3): 6, (2, 2): 7, (2, 3): 8, (3, 3): 9}
C_INDEX = [10, 11, 12, 13]


def inter_lags():
    return [(dx, dy) for dx in range(-3, 4) for dy in range(-7, 8)]


def same_lags():
    return [(dx, dy) for dx in range(-3, 1) for dy in range(-7, 8) if dx < 0 or dy <= 0]


def scratch_order():
    """Lags in scratch address order: 105 inter-ping, then 53 same-ping."""
    return [(INTER, dx, dy) for dx, dy in inter_lags()] + [(SAME, dx, dy) for dx, dy in same_lags()]


def pair_count(dx, dy):
    return (ROWS - abs(dx)) * (COLUMNS - abs(dy))


def clamp(value, limit):
    return max(-limit, min(limit, value))


def div_sat(numerator, denominator):
    """Quotient truncated toward zero, saturated to 32 bits; x / 0 saturates."""
    if denominator == 0:
        magnitude = MAX32
    else:
        magnitude = min(abs(numerator) // abs(denominator), MAX32)
    negative = (numerator < 0) != (denominator < 0)
    return -magnitude if negative else magnitude


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CONVERSION

def convert(i_part, q_part):
    """Log-magnitude (Q6.10, 0 for an empty bin) and phase (Q3.12 rad) of one bin."""
    abs_i = abs(i_part)
    abs_q = abs(q_part)
    if abs_i == 0 and abs_q == 0:
        return 0, 0

    shift = (abs_i | abs_q).bit_length() - 1 - 15
    if shift >= 0:
        x, y = abs_i >> shift, abs_q >> shift
    else:
        x, y = abs_i << -shift, abs_q << -shift

    x <<= 2
    y <<= 2
    z = 0
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN_Q16[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN_Q16[step]

    angle = (z + 8) >> 4
    if i_part < 0 and q_part >= 0:
        phase = PI_Q12 - angle
    elif i_part < 0:
        phase = angle - PI_Q12
    elif q_part < 0:
        phase = -angle
    else:
        phase = angle

    top = x.bit_length() - 1
    normal = x << (19 - top) if top <= 19 else x >> (top - 19)
    log_mag = ((top + shift) << 10) + LOG2_Q10[(normal >> 12) & 127]
    return log_mag, phase


# PHASE FIT

def phase_fit(scratch):
    """Phase slopes weighted by pair count and by magnitude relative to the zero lag."""
    zero_level = zero_lag_level(scratch)
    sxx = sxy = syy = sxp = syp = 0
    for dx, dy in same_lags():
        log_mag, phase = scratch[(SAME, dx, dy)]
        count = pair_count(dx, dy)
        drop = max(0, (zero_level - (log_mag - LOG2_COUNT_Q10[count])) >> 10)
        w = 0 if log_mag == 0 or drop > 7 else (count << 2) >> drop
        wp = w * phase
        sxx += w * dx * dx
        sxy += w * dx * dy
        syy += w * dy * dy
        sxp += wp * dx
        syp += wp * dy

    det = clamp(sxx * syy - sxy * sxy, MAX32)
    if det <= 0:
        return 0, 0, STATUS_PHASE_BAD
    slope_x = div_sat(syy * sxp - sxy * syp, det)
    slope_y = div_sat(sxx * syp - sxy * sxp, det)
    return clamp(slope_x, MAX16), clamp(slope_y, MAX16), 0


# MAGNITUDE FIT

def exponent_measured(level, zero_level):
    """Weight exponent (Q.4, down from 1) of the first iteration: measured level against the zero lag."""
    return min(255, max(0, (zero_level - level) >> 6))


def exponent_fitted(dx, dy, d0x, d0y, gain):
    """Weight exponent of later iterations: fitted level against the fitted peak."""
    ex = (dx << 8) - d0x
    ey = (dy << 8) - d0y
    distance = (ex * ex + ey * ey) >> 8
    return min(255, (gain * distance) >> 16)


def accumulate(scratch, zero_level, fitted):
    acc = [0] * 14
    for dx, dy in inter_lags():
        log_mag, _ = scratch[(INTER, dx, dy)]
        count = pair_count(dx, dy)
        level = log_mag - LOG2_COUNT_Q10[count]
        if fitted is None:
            exponent = exponent_measured(level, zero_level)
        else:
            exponent = exponent_fitted(dx, dy, *fitted)
        w = (count * EXP2_Q9[exponent & 15]) >> (exponent >> 4)
        if log_mag == 0:
            w = 0
        wl = (w * level + 4096) >> 13
        r2 = dx * dx + dy * dy
        for k, m in enumerate((1, dx, dy, r2, dx * dx, dx * dy, dx * r2, dy * dy, dy * r2, r2 * r2)):
            acc[k] += w * m
        for k, m in enumerate((1, dx, dy, r2)):
            acc[10 + k] += wl * m
    return acc


def solve(acc):
    """Peak offset (Q8.8) and curvature (Q.24) from the normal equations, or a status."""
    reg = list(acc)
    for k in range(3):
        pivot = reg[M_INDEX[(k, k)]]
        if pivot <= 0:
            return None, STATUS_SINGULAR
        for i in range(k + 1, 4):
            ki = reg[M_INDEX[(k, i)]]
            for j in range(i, 4):
                reg[M_INDEX[(i, j)]] = div_sat(reg[M_INDEX[(i, j)]] * pivot - ki * reg[M_INDEX[(k, j)]], pivot)
            reg[C_INDEX[i]] = div_sat(reg[C_INDEX[i]] * pivot - ki * reg[C_INDEX[k]], pivot)
    if reg[9] <= 0:
        return None, STATUS_SINGULAR

    a3 = div_sat(reg[13] << SOLVE_SHIFT, reg[9])
    if a3 >= 0:
        return None, STATUS_NO_PEAK
    a2 = div_sat((reg[12] << SOLVE_SHIFT) - reg[8] * a3, reg[7])
    a1 = div_sat((reg[11] << SOLVE_SHIFT) - reg[5] * a2 - reg[6] * a3, reg[4])
    d0x = div_sat(-(a1 << 7), a3)
    d0y = div_sat(-(a2 << 7), a3)
    return (d0x, d0y, a3), 0


def zero_lag_level(scratch):
    return scratch[(SAME, 0, 0)][0] - LOG2_COUNT_Q10[32]


def fit_scratch(scratch):
    pitch, roll, status = phase_fit(scratch)

    zero_level = zero_lag_level(scratch)
    d0x = d0y = 0
    fitted = None
    vx = vy = 0
    used = 0
    for used in range(1, ITERATIONS + 1):
        result, flag = solve(accumulate(scratch, zero_level, fitted))
        if result is None:
            status |= flag
            vx = vy = 0
            break
        new_x, new_y, a3 = result
        if abs(new_x) > D0_LIMIT or abs(new_y) > D0_LIMIT:
            status |= STATUS_CLIPPED
        new_x = clamp(new_x, D0_LIMIT)
        new_y = clamp(new_y, D0_LIMIT)
        settled = used > 1 and abs(new_x - d0x) <= CONVERGED_LSB and abs(new_y - d0y) <= CONVERGED_LSB
        d0x, d0y = new_x, new_y
        fitted = (d0x, d0y, min((-a3) >> 12, G_LIMIT))
        vx, vy = d0x, d0y
        if settled:
            status |= STATUS_CONVERGED
            break

    if not status & (STATUS_SINGULAR | STATUS_NO_PEAK):
        status |= STATUS_VALID
    status |= (used - 1) << 6
    return {"vx": vx, "vy": vy, "pitch": pitch, "roll": roll, "status": status, "iterations": used}


def fit(bins_by_lag):
    """Fit outputs for the 158 bins of one cell, keyed by (kind, dx, dy) with (I, Q) values."""
    scratch = {lag: convert(*bins_by_lag[lag]) for lag in scratch_order()}
    return fit_scratch(scratch)


# FLOATING-POINT REFERENCE

def _solve_float(matrix, rhs):
    size = len(rhs)
    a = [row[:] + [rhs[n]] for n, row in enumerate(matrix)]
    for k in range(size):
        pivot = max(range(k, size), key=lambda r: abs(a[r][k]))
        a[k], a[pivot] = a[pivot], a[k]
        if abs(a[k][k]) < 1e-300:
            return None
        for r in range(k + 1, size):
            factor = a[r][k] / a[k][k]
            for c in range(k, size + 1):
                a[r][c] -= factor * a[k][c]
    x = [0.0] * size
    for k in reversed(range(size)):
        x[k] = (a[k][size] - sum(a[k][c] * x[c] for c in range(k + 1, size))) / a[k][k]
    return x


def fit_float(bins_by_lag):
    """Same method in floating point: peak offset in pitches, phase slopes in rad per pitch."""
    zero_level = math.hypot(*bins_by_lag[(SAME, 0, 0)]) / 32 or 1.0
    rows = []
    for dx, dy in same_lags():
        i_part, q_part = bins_by_lag[(SAME, dx, dy)]
        if i_part or q_part:
            count = pair_count(dx, dy)
            drop = max(0, math.floor(math.log2(zero_level * count / math.hypot(i_part, q_part))))
            w = count / 2 ** drop if drop <= 7 else 0.0
            rows.append((w, dx, dy, math.atan2(q_part, i_part)))
    sxx = sum(c * dx * dx for c, dx, dy, p in rows)
    sxy = sum(c * dx * dy for c, dx, dy, p in rows)
    syy = sum(c * dy * dy for c, dx, dy, p in rows)
    sxp = sum(c * dx * p for c, dx, dy, p in rows)
    syp = sum(c * dy * p for c, dx, dy, p in rows)
    det = sxx * syy - sxy * sxy
    slopes = ((syy * sxp - sxy * syp) / det, (sxx * syp - sxy * sxp) / det) if det > 0 else None

    points = []
    for dx, dy in inter_lags():
        i_part, q_part = bins_by_lag[(INTER, dx, dy)]
        if i_part or q_part:
            count = pair_count(dx, dy)
            points.append((count, dx, dy, math.log2(math.hypot(i_part, q_part) / count)))

    top = math.log2(zero_level)
    d0 = (0.0, 0.0)
    a3 = None
    for used in range(1, ITERATIONS + 1):
        matrix = [[0.0] * 4 for _ in range(4)]
        rhs = [0.0] * 4
        for count, dx, dy, level in points:
            if a3 is None:
                w = count * 2 ** min(0.0, level - top)
            else:
                w = count * 2 ** (a3 * ((dx - d0[0]) ** 2 + (dy - d0[1]) ** 2))
            basis = (1.0, dx, dy, dx * dx + dy * dy)
            for r in range(4):
                rhs[r] += w * level * basis[r]
                for c in range(4):
                    matrix[r][c] += w * basis[r] * basis[c]
        coef = _solve_float(matrix, rhs)
        if coef is None or coef[3] >= 0:
            return {"d0": None, "slopes": slopes, "iterations": used}
        new = (-coef[1] / (2 * coef[3]), -coef[2] / (2 * coef[3]))
        settled = used > 1 and max(abs(new[0] - d0[0]), abs(new[1] - d0[1])) <= CONVERGED_LSB / 256
        d0 = new
        a3 = coef[3]
        if settled:
            break
    return {"d0": d0, "slopes": slopes, "iterations": used}


# SYNTHETIC CORRELATIONS

def gaussian_bins(d0, width, slopes, peak=2 ** 26, same_width=1.5, doppler=0.7, noise=0.0, seed=0):
    """Integer bins of a Gaussian spatial correlation, scaled by each lag's pair count."""
    rng = random.Random(seed)
    bins = {}
    for dx, dy in inter_lags():
        rho = math.exp(-((dx - d0[0]) ** 2 + (dy - d0[1]) ** 2) / (2 * width * width))
        bins[(INTER, dx, dy)] = _complex_bin(peak * pair_count(dx, dy) / 32 * rho, doppler, noise, rng)
    for dx, dy in same_lags():
        rho = math.exp(-(dx * dx + dy * dy) / (2 * same_width * same_width))
        angle = slopes[0] * dx + slopes[1] * dy
        bins[(SAME, dx, dy)] = _complex_bin(peak * pair_count(dx, dy) / 32 * rho, angle, noise, rng)
    return bins


def _complex_bin(magnitude, angle, noise, rng):
    i_part = magnitude * math.cos(angle) + rng.gauss(0, noise)
    q_part = magnitude * math.sin(angle) + rng.gauss(0, noise)
    limit = (1 << 31) - 1
    return (max(-limit, min(limit, round(i_part))), max(-limit, min(limit, round(q_part))))

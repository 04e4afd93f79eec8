# ==============================================================================
# solver.py  Tap solver: integer model and float MMSE reference
# ==============================================================================

import numpy as np

NPILOT = (6, 8, 5, 7, 6, 8, 8, 8)

ROWS = 19
TARGET_ROW = 9
TAPS = 32

# ------------------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------------------

WIDE_BITS = 24          # A-side operand: matrix, t, z, y, v
NARROW_BITS = 18        # B-side operand: L, reciprocal, channel
TAP_BITS = 10
A_BITS = 21             # E_h scaled into [2^20, 2^21)
L_FRACTION = 10         # L in Q7.10
RHO_FRACTION = 16       # noise ratio rho in Q1.16
RHO_MAX = 1 << RHO_FRACTION
RHO_MIN = 1 << (RHO_FRACTION - 12)
RHO_INIT = 1 << (RHO_FRACTION - 5)
TAP_EXPONENT = 11       # E: common tap scale 2^E * beta_c / max(beta_ed)
DIVIDE_BITS = 17
RECIPROCAL_SCALE = 32    # q ~ 2^32 / pivot mantissa

# A list here receives (y, v) of every solve, the forward and backward
# substitution results, which share one store in the RTL.
TRACE = None

# ------------------------------------------------------------------------------
# Schedule in clk_div2 cycles
# ------------------------------------------------------------------------------

READ_CYCLES = 35         # two passes over the 16 estimate words
ENERGY_CYCLES = 22
PRODUCT_CYCLES = 64
SCALE_CYCLES = 41
ROW_SLOT_CYCLES = 32
ROW_SLOTS = ROWS + 1
BACK_CYCLES = 133
TAP_CYCLES = 520
CYCLES = (READ_CYCLES + ENERGY_CYCLES + PRODUCT_CYCLES + SCALE_CYCLES
          + ROW_SLOT_CYCLES * ROW_SLOTS + BACK_CYCLES + TAP_CYCLES)


# ------------------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------------------

def rshift_round(value, shift):
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def clamp_shift(shift):
    return max(0, min(63, shift))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def normalize16(value):
    """Floor mantissa in [2^15, 2^16) and exponent, value ~ mantissa * 2^exponent."""
    if value <= 0:
        return 0, -16
    length = value.bit_length()
    if length >= 16:
        return value >> (length - 16), length - 16
    return value << (16 - length), length - 16


def divide(numerator, denominator):
    """Restoring division, floor(numerator * 2^16 / denominator), 17 quotient bits."""
    remainder = numerator
    quotient = 0
    for _ in range(DIVIDE_BITS):
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
        remainder <<= 1
    return quotient


def cmul(a, b, conjugate_b=False):
    ar, ai = a
    br, bi = b
    if conjugate_b:
        return ar * br + ai * bi, ai * br - ar * bi
    return ar * br - ai * bi, ar * bi + ai * br


def group(init, terms, shift, bits, negate_imag=False):
    """One accumulator group: init minus or plus products, then round and saturate.

    terms: (a, b, conjugate_b, sign) with sign +1 or -1.
    """
    acc_re, acc_im = init
    for a, b, conjugate_b, sign in terms:
        pr, pi = cmul(a, b, conjugate_b)
        acc_re += sign * pr
        acc_im += sign * pi
    if negate_imag:
        acc_im = -acc_im
    return (saturate(rshift_round(acc_re, shift), bits),
            saturate(rshift_round(acc_im, shift), bits))


def gains(ctx):
    beta_c = int(ctx["beta_c"]) or 1
    beta_sf2 = int(ctx["beta_ed_sf2"])
    beta_sf4 = int(ctx["beta_ed_sf4"])
    strongest = max(beta_sf2, beta_sf4) or 1
    power = beta_c * beta_c + 10 * (beta_sf2 * beta_sf2 + beta_sf4 * beta_sf4)
    return beta_c, strongest, power


# ------------------------------------------------------------------------------
# Matrix entries
# ------------------------------------------------------------------------------

def matrix_entry(products, lam, row, back):
    """A[row][row - back] from the scaled products P[n1][n1 + back]."""
    if row - back < 0 or row > ROWS - 1:
        return (0, 0)
    first = max(0, 3 - row)
    last = min(3 - back, ROWS - 1 - row)
    re = 0
    im = 0
    for n1 in range(first, last + 1):
        pr, pi = products[(n1, n1 + back)]
        re += pr
        im += pi
    if back == 0:
        re += lam
    return (re, im)


# ------------------------------------------------------------------------------
# Integer solve
# ------------------------------------------------------------------------------

def _channel(acc):
    """Normalized channel hn[antenna][tap] and its shift."""
    values = [int(abs(int(v))) for v in np.asarray(acc).reshape(-1)]
    largest = max(values)
    shift = largest.bit_length() - 15
    hn = [[None] * 8 for _ in range(2)]
    for antenna in range(2):
        for tap in range(8):
            re = int(acc[antenna][tap][0])
            im = int(acc[antenna][tap][1])
            hn[antenna][tap] = (rshift_floor(re, shift), rshift_floor(im, shift))
    return hn, shift


def rshift_floor(value, shift):
    if shift >= 0:
        return value >> shift
    return value << (-shift)


def _rho(noise_var, prev_energy, energy, ctx, shift):
    beta_c, strongest, power = gains(ctx)
    pilots = NPILOT[int(ctx["format"]) & 7]
    energy_m, energy_e = normalize16(energy)
    if prev_energy is None or prev_energy == 0 or energy == 0:
        return RHO_INIT, energy_m
    noise_m, noise_e = normalize16(int(noise_var))
    if noise_var == 0:
        noise_m = 1 << 15
    prev_m, prev_e = normalize16(int(prev_energy))
    x_m, x_e = normalize16(noise_m * beta_c * beta_c * pilots * pilots)
    y_m, y_e = normalize16(prev_m * power)
    z_m, z_e = normalize16(y_m * energy_m)
    quotient = divide(x_m, z_m)
    exponent = (x_e + noise_e) - (z_e + y_e + prev_e + energy_e) + 20 - 2 * shift + RHO_FRACTION
    if exponent >= 1:
        rho = RHO_MAX
    elif -exponent >= DIVIDE_BITS:
        rho = 0
    else:
        rho = quotient >> (-exponent)
    rho = max(RHO_MIN, min(RHO_MAX, rho))
    return rho, energy_m


def solve(acc, ctx, noise_var, prev_energy):
    """Taps (2, 32, 2) int64 and clk_div2 cycles of one solve."""
    beta_c, strongest, power = gains(ctx)
    pilots = NPILOT[int(ctx["format"]) & 7]

    # normalized channel and its energy
    hn, shift = _channel(acc)
    energy = 0
    for antenna in range(2):
        for tap in range(8):
            energy += cmul(hn[antenna][tap], hn[antenna][tap], True)[0]

    # products in matrix units
    matrix_shift = max(0, energy.bit_length() - A_BITS)
    products = {}
    for n1 in range(4):
        for n2 in range(n1, 4):
            terms = []
            for antenna in range(2):
                for phase in range(2):
                    terms.append((hn[antenna][2 * n2 + phase], hn[antenna][2 * n1 + phase], True, 1))
            products[(n1, n2)] = group((0, 0), terms, matrix_shift, WIDE_BITS)

    # regularization
    rho, energy_m = _rho(noise_var, prev_energy, energy, ctx, shift)
    lam = max(1, rshift_round(energy_m * rho, RHO_FRACTION + 16 - A_BITS))

    # right-hand side scale
    gain_m, gain_e = normalize16(beta_c * pilots)
    strongest_m, strongest_e = normalize16(strongest)
    kappa = divide(gain_m, strongest_m) >> 2
    y_shift = lam.bit_length() + 6
    tap_shift = y_shift + shift + matrix_shift + strongest_e - gain_e + 5 - TAP_EXPONENT
    tap_shift = clamp_shift(tap_shift)

    # banded LDL^H with forward substitution
    L = [[(0, 0)] * 4 for _ in range(ROWS)]
    recip = [0] * ROWS
    recip_e = [0] * ROWS
    z = [(0, 0)] * ROWS
    y = [(0, 0)] * ROWS

    def l_value(row, back):
        if row < 0 or row > ROWS - 1 or row - back < 0:
            return (0, 0)
        return L[row][back]

    def z_value(row):
        return z[row] if row >= 0 else (0, 0)

    def q_value(row):
        return (recip[row], 0) if row >= 0 else (0, 0)

    def e_value(row):
        return recip_e[row] if row >= 0 else 0

    def l_shift(row):
        return clamp_shift(RECIPROCAL_SCALE - L_FRACTION + e_value(row))

    for i in range(ROWS):
        t3 = matrix_entry(products, lam, i, 3)
        a2 = matrix_entry(products, lam, i, 2)
        a1 = matrix_entry(products, lam, i, 1)
        a0 = matrix_entry(products, lam, i, 0)
        t2 = group((a2[0] << L_FRACTION, a2[1] << L_FRACTION),
                   [(t3, l_value(i - 2, 1), True, -1)], L_FRACTION, WIDE_BITS)
        t1 = group((a1[0] << L_FRACTION, a1[1] << L_FRACTION),
                   [(t3, l_value(i - 1, 2), True, -1),
                    (t2, l_value(i - 1, 1), True, -1)], L_FRACTION, WIDE_BITS)
        l3 = group((0, 0), [(t3, q_value(i - 3), False, 1)], l_shift(i - 3), NARROW_BITS)
        l2 = group((0, 0), [(t2, q_value(i - 2), False, 1)], l_shift(i - 2), NARROW_BITS)
        l1 = group((0, 0), [(t1, q_value(i - 1), False, 1)], l_shift(i - 1), NARROW_BITS)
        L[i][3] = l3
        L[i][2] = l2
        L[i][1] = l1
        d = group((a0[0] << L_FRACTION, 0),
                  [(t3, l3, True, -1), (t2, l2, True, -1), (t1, l1, True, -1)],
                  L_FRACTION, WIDE_BITS)[0]
        d_m, d_e = normalize16(max(d, 1))
        recip[i] = divide(0xFFFF, d_m)
        recip_e[i] = d_e
        rhs = kappa << L_FRACTION if i == TARGET_ROW else 0
        z[i] = group((rhs, 0),
                     [(z_value(i - 3), l3, False, -1),
                      (z_value(i - 2), l2, False, -1),
                      (z_value(i - 1), l1, False, -1)], L_FRACTION, WIDE_BITS)
        y[i] = group((0, 0), [(z[i], q_value(i), False, 1)],
                     clamp_shift(RECIPROCAL_SCALE + recip_e[i] - y_shift), WIDE_BITS)

    # backward substitution
    v = [(0, 0)] * ROWS
    v[ROWS - 1] = y[ROWS - 1]
    for i in range(ROWS - 2, -1, -1):
        terms = []
        for back in (3, 2, 1):
            row = i + back
            if row <= ROWS - 1:
                terms.append((v[row], L[row][back], True, -1))
        v[i] = group((y[i][0] << L_FRACTION, y[i][1] << L_FRACTION), terms, L_FRACTION, WIDE_BITS)
    if TRACE is not None:
        TRACE.append((list(y), list(v)))

    # taps, w = conj(H v) scaled
    taps = np.zeros((2, TAPS, 2), dtype=np.int64)
    for antenna in range(2):
        for k in range(TAPS):
            m = k >> 1
            phase = k & 1
            terms = [(v[m - n + 3], hn[antenna][2 * n + phase], False, 1) for n in range(4)]
            re, im = group((0, 0), terms, tap_shift, TAP_BITS, negate_imag=True)
            taps[antenna][k][0] = re
            taps[antenna][k][1] = im
    return taps, CYCLES


def tap_energy(taps):
    t = np.asarray(taps, dtype=np.int64)
    return int(np.sum(t * t))


def level(ctx):
    """4PAM unit level of each code pair in despread symbol LSB."""
    beta_c, strongest, power = gains(ctx)
    scale = 2.0 ** (TAP_EXPONENT - 5) / strongest
    return scale * int(ctx["beta_ed_sf2"]), scale * int(ctx["beta_ed_sf4"])


# ------------------------------------------------------------------------------
# Float reference
# ------------------------------------------------------------------------------

def convolution_matrix(h):
    """H (64 x 19) from h[antenna][half-chip delay] in sample units, complex."""
    H = np.zeros((64, ROWS), dtype=complex)
    for antenna in range(2):
        for k in range(TAPS):
            m = k >> 1
            phase = k & 1
            for q in range(ROWS):
                n = m - q + 3
                if 0 <= n <= 3:
                    H[TAPS * antenna + k, q] = h[antenna][2 * n + phase]
    return H


def channel_from_estimate(acc, ctx):
    pilots = NPILOT[int(ctx["format"]) & 7]
    a = np.asarray(acc, dtype=float)
    return (a[..., 0] + 1j * a[..., 1]) / (512.0 * pilots)


def regularization(sigma2, ctx):
    beta_c, strongest, power = gains(ctx)
    return sigma2 * beta_c * beta_c / (2.0 * power)


def mmse_float(h, lam):
    """Unit-gain MMSE taps w[antenna][k] (complex) for y ~ x / beta_c."""
    H = convolution_matrix(h)
    A = H.conj().T @ H + lam * np.eye(ROWS)
    v = np.linalg.solve(A, np.eye(ROWS)[:, TARGET_ROW])
    w = np.conj(H @ v)
    return w.reshape(2, TAPS)


def output_sinr(w, h, sigma2, ctx):
    """Output SINR of taps w (complex, any scale) on channel h with noise sigma2."""
    beta_c, strongest, power = gains(ctx)
    chip_power = 2.0 * power / (beta_c * beta_c)
    H = convolution_matrix(h)
    g = np.asarray(w).reshape(-1) @ H
    signal = abs(g[TARGET_ROW]) ** 2 * chip_power
    interference = (np.sum(np.abs(g) ** 2) - abs(g[TARGET_ROW]) ** 2) * chip_power
    noise = np.sum(np.abs(np.asarray(w)) ** 2) * sigma2
    return signal / (interference + noise)


def taps_complex(taps):
    t = np.asarray(taps, dtype=float)
    return t[..., 0] + 1j * t[..., 1]


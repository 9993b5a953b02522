import math

import numpy as np

RADIX_CODE = {2: 0, 3: 1, 4: 2, 5: 3}

TABLE_SIZE = 256
TABLE_FRACTION = 30
HALF_PI_Q16 = 102944
TWIDDLE_ONE = 1 << 16

COEF_FRACTION = 14
PRODUCT_SHIFT = 12
GUARD = 2


def rshift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def coef(value):
    return int(round(value * (1 << COEF_FRACTION)))


# butterfly coefficients (c0, c1 real, k2, k3, k4 imaginary)
u5 = 2 * math.pi / 5
u3 = 2 * math.pi / 3
BFLY_COEF = {
    5: (coef((math.cos(u5) + math.cos(2 * u5)) / 2 - 1),
        coef((math.cos(u5) - math.cos(2 * u5)) / 2),
        coef(math.sin(2 * u5)),
        coef(math.sin(u5) - math.sin(2 * u5)),
        coef(math.sin(u5) + math.sin(2 * u5))),
    3: (coef(math.cos(u3) - 1), 0, 0, coef(math.sin(u3)), 0),
    4: (coef(-1.0), coef(1.0), 0, 0, coef(-1.0)),
}


def legal_len(length):
    if length < 1 or length > 270:
        return False
    value = length
    for prime in (2, 3, 5):
        while value % prime == 0:
            value //= prime
    return value == 1


LEGAL_LENS = [n for n in range(1, 271) if legal_len(n)]


def radices(words):
    value = words
    twos = 0
    while value % 2 == 0:
        value //= 2
        twos += 1
    threes = 0
    while value % 3 == 0:
        value //= 3
        threes += 1
    fives = 0
    while value % 5 == 0:
        value //= 5
        fives += 1
    assert value == 1
    return [4] * (twos // 2) + [5] * fives + [3] * threes + [2] * (twos % 2)


def stages(words):
    result = []
    stride = 1
    for radix in radices(words):
        span = words // (stride * radix)
        result.append((radix, stride, span))
        stride *= radix
    return result


def recip(points):
    return (2 ** 32 + points // 2) // points


def twiddle_table():
    table = []
    for index in range(TABLE_SIZE):
        angle = 2 * math.pi * index / 1024
        cos_value = int(round(math.cos(angle) * (1 << TABLE_FRACTION)))
        sin_value = int(round(math.sin(angle) * (1 << TABLE_FRACTION)))
        table.append((sin_value << 32) | cos_value)
    return table


TABLE = twiddle_table()


def cmul_q16(ar, ai, br, bi):
    return (rshift_round(ar * br - ai * bi, 16), rshift_round(ar * bi + ai * br, 16))


def csq_q16(ar, ai):
    return (rshift_round(ar * ar - ai * ai, 16), rshift_round(2 * ar * ai, 16))


def twiddle_base(phase, table=TABLE):
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFFFFFF
    rounded = phase + (1 << 21)
    index = (rounded >> 22) & 1023
    quadrant = index >> 8
    entry = index & 255
    fine = (rounded & ((1 << 22) - 1)) - (1 << 21)

    words = np.array(table, dtype=np.uint64)[entry]
    cos_value = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
    sin_value = (words >> np.uint64(32)).astype(np.int64)

    # quarter circle to full circle
    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cos_value, -sin_value, -cos_value], sin_value)
    s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sin_value, cos_value, -sin_value], -cos_value)

    # first-order fine angle
    theta = rshift_round(fine * HALF_PI_Q16, 20)
    c16 = rshift_round(c, 14)
    s16 = rshift_round(s, 14)
    wr = c - rshift_round(theta * s16, 12)
    wi = s + rshift_round(theta * c16, 12)
    return rshift_round(wr, 14), rshift_round(wi, 14)


def twiddles(phase, radix, table=TABLE):
    w1 = twiddle_base(phase, table)
    w2 = csq_q16(*w1)
    w3 = cmul_q16(*w2, *w1)
    w4 = csq_q16(*w2)
    if radix == 2:
        one = (np.full_like(w1[0], TWIDDLE_ONE), np.zeros_like(w1[0]))
        return [w1, one, w1, one]
    return [w1, w2, w3, w4]


def lane(x, tw):
    return cmul_q16(x[0], x[1], tw[0], tw[1])


def product(value, coefficient):
    return rshift_round(value * coefficient, PRODUCT_SHIFT)


def real_mul(x, coefficient):
    return (product(x[0], coefficient), product(x[1], coefficient))


def imag_mul(x, coefficient):
    return (-product(x[1], coefficient), product(x[0], coefficient))


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def sub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def scale(x, shift):
    return (x[0] << shift, x[1] << shift)


def out_round(x):
    return (rshift_round(x[0], GUARD), rshift_round(x[1], GUARD))


def wfta5(radix, p0, p1, p2, p3, p4):
    c0, c1, k2, k3, k4 = BFLY_COEF[radix]
    a = add(p1, p4)
    d = sub(p1, p4)
    b = add(p2, p3)
    e = sub(p2, p3)
    t = add(a, b)
    f = sub(a, b)
    g = add(d, e)
    s0 = add(p0, t)

    m0 = real_mul(t, c0)
    m1 = real_mul(f, c1)
    m2 = imag_mul(g, k2)
    m3 = imag_mul(d, k3)
    m4 = imag_mul(e, k4)

    u0 = add(scale(s0, GUARD), m0)
    r1 = add(u0, m1)
    r2 = scale(d, GUARD) if radix == 4 else sub(u0, m1)
    i1 = add(m2, m3)
    i2 = sub(m2, m4)
    out = [s0, out_round(add(r1, i1)), out_round(add(r2, i2)), out_round(sub(r2, i2)), out_round(sub(r1, i1))]
    return out, (a, d, b, e)


def bfly(radix, x):
    zero = (np.zeros_like(x[0][0]), np.zeros_like(x[0][0]))
    if radix == 5:
        out, _ = wfta5(5, x[0], x[1], x[2], x[3], x[4])
        return out
    if radix == 3:
        out, _ = wfta5(3, x[0], x[1], zero, zero, x[2])
        return [out[0], out[1], out[4]]
    if radix == 4:
        out, _ = wfta5(4, zero, x[0], x[1], x[3], x[2])
        return [out[0], out[2], out[1], out[3]]
    pair = x if len(x) == 4 else [x[0], x[1], zero, zero]
    _, taps = wfta5(4, zero, pair[0], pair[2], pair[3], pair[1])
    return list(taps)[:len(x)]


def peak(words):
    return max(int(np.max(np.abs(words[0]), initial=0)), int(np.max(np.abs(words[1]), initial=0)))


# staged peak limit per radix, floor(32750 / (r sqrt 2)), and 2^13 for the drain
PEAK_LIMIT = {2: 11578, 3: 7719, 4: 5789, 5: 4631, 'drain': 8192}


def bfp_shift(peak_value, radix):
    shift = 0
    while rshift_round(peak_value, shift) >= PEAK_LIMIT[radix]:
        shift += 1
    return shift


def check16(x):
    for part in x:
        assert np.all(part >= -32768) and np.all(part <= 32767), 'overflow'


def run_stage(data, radix, stride, span, reciprocal, table=TABLE):
    out = (np.zeros_like(data[0]), np.zeros_like(data[1]))
    p = np.repeat(np.arange(span), stride)
    q = np.tile(np.arange(stride), span)
    slot = np.arange(4)
    inputs = []
    for k in range(radix):
        index = q + stride * (p + k * span)
        inputs.append((data[0][index], data[1][index]))
    results = bfly(radix, inputs)
    phase = ((4 * p[:, None] + slot[None, :]) * stride * reciprocal) & 0xFFFFFFFF
    tws = twiddles(phase, radix, table)
    for k in range(radix):
        value = results[k]
        if k > 0:
            value = lane(value, tws[k - 1])
        check16(value)
        index = q + stride * (radix * p + k)
        out[0][index] = value[0]
        out[1][index] = value[1]
    return out


def drain(data, shift):
    z = [(data[0][:, t], data[1][:, t]) for t in range(4)]
    words = data[0].shape[0]
    y_re = np.zeros(4 * words, dtype=np.int64)
    y_im = np.zeros(4 * words, dtype=np.int64)
    for u in range(4):
        acc = (np.zeros(words, dtype=np.int64), np.zeros(words, dtype=np.int64))
        for t in range(4):
            turn = (t * u) % 4
            zr, zi = z[t]
            term = [(zr, zi), (-zi, zr), (-zr, -zi), (zi, -zr)][turn]
            acc = add(acc, term)
        value = (rshift_round(acc[0], shift), rshift_round(acc[1], shift))
        check16(value)
        y_re[u * words:(u + 1) * words] = value[0]
        y_im[u * words:(u + 1) * words] = value[1]
    return y_re, y_im


def idft(x_re, x_im, table=TABLE, trace=None):
    points = len(x_re)
    words = points // 4
    reciprocal = recip(points)
    data = (np.asarray(x_re, dtype=np.int64).reshape(words, 4), np.asarray(x_im, dtype=np.int64).reshape(words, 4))
    check16(data)
    exponent = 0
    for radix, stride, span in stages(words):
        shift = bfp_shift(peak(data), radix)
        exponent += shift
        data = (rshift_round(data[0], shift), rshift_round(data[1], shift))
        if trace is not None:
            trace.append((radix, stride, span, shift))
        data = run_stage(data, radix, stride, span, reciprocal, table)
    shift = bfp_shift(peak(data), 'drain')
    exponent += shift
    if trace is not None:
        trace.append(('drain', shift))
    y_re, y_im = drain(data, shift)
    return y_re, y_im, exponent

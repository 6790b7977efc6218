import math

from fixed import rnd, sat, wrap

QUARTER_COSINE = [round(8191 * math.cos(2 * math.pi * index / 1024)) for index in range(256)]


def cosine_sine(theta):
    index = rnd(theta & 0xFFFFFFFF, 22) & 1023
    offset = index & 255
    near = QUARTER_COSINE[offset]
    far = 0 if offset == 0 else QUARTER_COSINE[256 - offset]
    quadrant = index >> 8
    return [(near, far), (-far, near), (-near, -far), (far, -near)][quadrant]


def farrow(taps, mu):
    p0, p1, p2, p3 = taps
    c0 = p1
    c1 = (p2 - p0) >> 1
    c2 = p0 - ((5 * p1) >> 1) + 2 * p2 - (p3 >> 1)
    c3 = ((p3 - p0) >> 1) + ((3 * (p1 - p2)) >> 1)
    t3 = rnd(c3 * mu, 12) + c2
    t2 = rnd(t3 * mu, 12) + c1
    return rnd(t2 * mu, 12) + c0


def soft_symbol(samples, symbol, theta, tau, out_shift):
    # samples: the burst's (i, q) list; taps outside 0 .. 2S - 1 read as zero
    count = 2 * (len(samples) // 2)
    base = 2 * symbol + (wrap(tau, 32) >> 29)
    mu = (tau >> 17) & 0xFFF
    taps = [samples[n] if 0 <= n < count else (0, 0) for n in range(base - 1, base + 3)]
    i = farrow([tap[0] for tap in taps], mu)
    q = farrow([tap[1] for tap in taps], mu)
    c, s = cosine_sine(theta)
    rotated_i = i * c + q * s
    rotated_q = q * c - i * s
    shift = 13 + out_shift
    return sat(rnd(rotated_i, shift), 10), sat(rnd(rotated_q, shift), 10)

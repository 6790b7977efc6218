import cordic
from fixed import rnd

SCALE_LIMIT = 1 << 22


def pattern_bits(pattern, length):
    return [(pattern >> i) & 1 for i in range(length)]


def accumulate(run, pattern, half):
    # run holds the 2L samples (i, q) of one accepted pilot run
    length = 2 * half + 1
    bits = pattern_bits(pattern, length)
    corr_re = corr_im = 0
    gardner = 0
    power = 0
    for index in range(length):
        i, q = run[2 * index]
        sign = 1 - 2 * bits[index]
        corr_re += sign * (i + q)
        corr_im += sign * (q - i)
        power += i * i + q * q
        if index > 0:
            mid_i, mid_q = run[2 * index - 1]
            prev_i, prev_q = run[2 * index - 2]
            gardner += mid_i * (prev_i - i) + mid_q * (prev_q - q)
    return corr_re, corr_im, gardner, power


def block_shift(gardner, power):
    # One shift for both, so that E24 / W24 keeps the ratio of the exact sums
    shift = 0
    while not (power < (SCALE_LIMIT << shift) and -(SCALE_LIMIT << shift) <= gardner < (SCALE_LIMIT << shift)):
        shift += 1
    return shift


def measure(run, pattern, half):
    corr_re, corr_im, gardner, power = accumulate(run, pattern, half)
    shift = block_shift(gardner, power)
    return cordic.phase(corr_re, corr_im), rnd(gardner, shift), rnd(power, shift)

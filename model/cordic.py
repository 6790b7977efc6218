import math

from fixed import wrap

ITERATIONS = 16
GUARD = 3
WIDTH = 26
PHASE_BITS = 24

ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << PHASE_BITS)) for i in range(ITERATIONS)]


def phase(real, imag):
    # Pre-rotation into the right half plane
    if real < 0:
        x, y, z = -real, -imag, 1 << (PHASE_BITS - 1)
    else:
        x, y, z = real, imag, 0
    x <<= GUARD
    y <<= GUARD

    # Vectoring
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        assert -(1 << (WIDTH - 1)) <= x < (1 << (WIDTH - 1))
        assert -(1 << (WIDTH - 1)) <= y < (1 << (WIDTH - 1))
    return wrap(z, PHASE_BITS)

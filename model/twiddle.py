# FFT twiddle table

import math

POINTS = 512
SCALE = 16384


def twiddle(k):
    angle = 2.0 * math.pi * k / POINTS
    return (math.floor(SCALE * math.cos(angle) + 0.5),
            math.floor(-SCALE * math.sin(angle) + 0.5))


def twiddle_table():
    return [twiddle(k) for k in range(POINTS // 2)]

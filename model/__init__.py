"""Reference model of the retimer at its pins"""

CHANNELS = 28
VT_COUNT = 28
DS1_RATE = 1_544_000
CLOCK_PERIOD_NS = 10
DEFAULT_LANES = 4


def channels_per_lane(lanes=DEFAULT_LANES):
    return max(7, -(-CHANNELS // lanes))


def nominal_word(lanes=DEFAULT_LANES):
    # Round the exact rational product, not a float, so 0.5 ties cannot flip
    from fractions import Fraction
    exact = Fraction(DS1_RATE) * channels_per_lane(lanes) * Fraction(CLOCK_PERIOD_NS, 10**9) * 2**32
    return int(exact + Fraction(1, 2))

# ============================================================================
# rs.py : RS(10,8) encoder and erasure decoder
# ============================================================================

from collections import namedtuple

from . import gf

DATA_SYMBOLS   = 8
SYMBOLS        = 10
GENERATOR_X1   = 1 ^ gf.ALPHA
GENERATOR_X0   = gf.ALPHA
MAX_ERASURES   = 2

Decoded = namedtuple("Decoded", "symbols corrected uncorrectable")


def position_power(k):
    """Symbol k is the coefficient of x^(9-k)."""
    return gf.alpha_power(SYMBOLS - 1 - k)


def encode(data):
    if len(data) != DATA_SYMBOLS:
        raise ValueError("RS(10,8) takes 8 data symbols")
    high = 0
    low = 0
    for symbol in data:
        feedback = symbol ^ high
        high = low ^ gf.mul(feedback, GENERATOR_X1)
        low = gf.mul(feedback, GENERATOR_X0)
    return list(data) + [high, low]


def syndromes(symbols):
    s0 = 0
    s1 = 0
    for symbol in symbols:
        s0 ^= symbol
        s1 = gf.mul(s1, gf.ALPHA) ^ symbol
    return s0, s1


def decode(symbols, erasures=()):
    symbols = list(symbols)
    erasures = sorted(set(erasures))
    s0, s1 = syndromes(symbols)

    # More erasures than the code can fill are ignored
    if len(erasures) > MAX_ERASURES:
        erasures = []

    # No erasure: one symbol error
    if not erasures:
        if s0 == 0 and s1 == 0:
            return Decoded(symbols, False, False)
        if s0 == 0 or s1 == 0:
            return Decoded(symbols, False, True)
        exponent = gf.LOG[gf.div(s1, s0)]
        if exponent >= SYMBOLS:
            return Decoded(symbols, False, True)
        symbols[SYMBOLS - 1 - exponent] ^= s0
        return Decoded(symbols, True, False)

    # One erasure, checked on S1
    if len(erasures) == 1:
        k = erasures[0]
        if s1 != gf.mul(s0, position_power(k)):
            return Decoded(symbols, False, True)
        symbols[k] ^= s0
        return Decoded(symbols, s0 != 0, False)

    # Two erasures, no check left
    i, j = erasures
    power_i = position_power(i)
    power_j = position_power(j)
    error_i = gf.div(s1 ^ gf.mul(s0, power_j), power_i ^ power_j)
    error_j = s0 ^ error_i
    symbols[i] ^= error_i
    symbols[j] ^= error_j
    return Decoded(symbols, error_i != 0 or error_j != 0, False)

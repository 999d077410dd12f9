# ============================================================================
# gf.py : GF(2^8) arithmetic
# ============================================================================

POLYNOMIAL = 0x11D
ALPHA      = 0x02
ORDER      = 255


def mul_alpha(value):
    value <<= 1
    if value & 0x100:
        value ^= POLYNOMIAL
    return value


# Log and antilog tables
EXP = [0] * (2 * ORDER)
LOG = [None] * 256

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value = mul_alpha(_value)
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inverse(a):
    return div(1, a)


def power(a, exponent):
    if a == 0:
        return 0 if exponent else 1
    return EXP[(LOG[a] * exponent) % ORDER]


def alpha_power(exponent):
    return EXP[exponent % ORDER]

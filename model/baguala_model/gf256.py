FIELD_POLYNOMIAL = 0x11D

EXP = [0] * 512
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(256)")
    if a == 0:
        return 0
    return EXP[LOG[a] + 255 - LOG[b]]


def alpha(power):
    return EXP[power % 255]


def poly_eval(coefficients, x):
    # coefficients from the constant term up
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result

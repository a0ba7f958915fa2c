from . import gf256

CODEWORD = 204
PARITY = 16
CAPABILITY = 8


def syndromes(codeword):
    # first byte is the coefficient of x^203
    found = []
    for j in range(PARITY):
        root = gf256.alpha(j)
        value = 0
        for byte in codeword:
            value = gf256.mul(value, root) ^ byte
        found.append(value)
    return found


def berlekamp_massey(found):
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(PARITY):
        discrepancy = found[n]
        for i in range(1, length + 1):
            discrepancy ^= gf256.mul(locator[i], found[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf256.div(discrepancy, last_discrepancy)
        updated = locator[:]
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= gf256.mul(scale, previous[i])
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def decode(codeword):
    """Returns (corrected codeword, errors corrected, uncorrectable)."""
    codeword = list(codeword)
    if len(codeword) != CODEWORD:
        raise ValueError("an RS codeword has 204 bytes")
    found = syndromes(codeword)
    if not any(found):
        return bytes(codeword), 0, False

    locator, length = berlekamp_massey(found)
    if length > CAPABILITY:
        return bytes(codeword), 0, True

    # chien search over the 204 sent positions only, and L roots imply a locator of degree L
    roots = []
    for power in range(CODEWORD):
        if gf256.poly_eval(locator, gf256.alpha(-power)) == 0:
            roots.append(power)
    if len(roots) != length:
        return bytes(codeword), 0, True

    # forney, first consecutive root a^0
    syndrome_poly = found
    evaluator = [0] * PARITY
    for i, a in enumerate(syndrome_poly):
        for k, b in enumerate(locator[:PARITY - i]):
            evaluator[i + k] ^= gf256.mul(a, b)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = codeword[:]
    for power in roots:
        inverse = gf256.alpha(-power)
        numerator = gf256.mul(gf256.alpha(power), gf256.poly_eval(evaluator, inverse))
        denominator = gf256.poly_eval(derivative, inverse)
        corrected[CODEWORD - 1 - power] ^= gf256.div(numerator, denominator)
    return bytes(corrected), length, False

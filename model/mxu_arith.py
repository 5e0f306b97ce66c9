# BF16 dot-product arithmetic

import math

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

WINDOW_BITS = 48
HEADROOM_BITS = 3
FP32_SIGNIFICAND_BITS = 24


class Operand:
    """One decoded input: sign, biased exponent, significand with hidden bit."""

    def __init__(self, bits, exponent_bits, fraction_bits):
        all_ones = (1 << exponent_bits) - 1
        fraction_mask = (1 << fraction_bits) - 1
        self.sign = bits >> (exponent_bits + fraction_bits) & 1
        self.exponent = bits >> fraction_bits & all_ones
        fraction = bits & fraction_mask
        self.is_nan = self.exponent == all_ones and fraction != 0
        self.is_infinite = self.exponent == all_ones and fraction == 0

        # Flush denormals
        self.is_zero = self.exponent == 0
        if self.is_zero:
            self.significand = 0
        else:
            self.significand = (1 << fraction_bits) | fraction


def bf16_operand(bits):
    return Operand(bits & 0xFFFF, 8, 7)


def fp32_operand(bits):
    return Operand(bits & 0xFFFFFFFF, 8, 23)


class Term:
    """A signed magnitude significand * 2^scale whose top bit has weight 2^top."""

    def __init__(self, sign, significand, scale, top):
        self.sign = sign
        self.significand = significand
        self.scale = scale
        self.top = top


def product_term(a, b):
    # The window aligns on bit 15 of the 16-bit product even when that bit is
    # clear (product below 2), so the maximum exponent depends only on ea+eb.
    sign = a.sign ^ b.sign
    if a.is_zero or b.is_zero:
        return Term(sign, 0, 0, None)
    scale = a.exponent + b.exponent - 254 - 14
    return Term(sign, a.significand * b.significand, scale, scale + 15)


def addend_term(c):
    if c.is_zero:
        return Term(c.sign, 0, 0, None)
    scale = c.exponent - 127 - 23
    return Term(c.sign, c.significand, scale, scale + 23)


def special_result(a_values, b_values, c):
    """Return the NaN or infinity result, or None for the finite case."""
    operands = a_values + b_values + [c]
    if any(operand.is_nan for operand in operands):
        return CANONICAL_NAN

    infinite_signs = set()
    for a, b in zip(a_values, b_values):
        if a.is_infinite or b.is_infinite:
            if a.is_zero or b.is_zero:
                return CANONICAL_NAN
            infinite_signs.add(a.sign ^ b.sign)
    if c.is_infinite:
        infinite_signs.add(c.sign)

    if len(infinite_signs) == 2:
        return CANONICAL_NAN
    if infinite_signs:
        return NEGATIVE_INFINITY if infinite_signs.pop() else POSITIVE_INFINITY
    return None


def aligned_sum(terms):
    """Sum the terms in the 48-bit window; return (sum, weight of bit 0)."""
    nonzero = [term for term in terms if term.significand != 0]
    if not nonzero:
        return 0, 0
    largest = max(term.top for term in nonzero)
    window_lsb = largest + HEADROOM_BITS + 1 - WINDOW_BITS

    total = 0
    for term in nonzero:
        shift = term.scale - window_lsb
        if shift >= 0:
            magnitude = term.significand << shift
        else:
            magnitude = term.significand >> -shift
        total += -magnitude if term.sign else magnitude

    assert abs(total) < 1 << WINDOW_BITS
    return total, window_lsb


def zero_result(terms):
    # Negative zero only when every term is a negative zero
    if all(term.significand == 0 and term.sign == 1 for term in terms):
        return 0x80000000
    return 0x00000000


def round_to_fp32(sign, magnitude, lsb_weight):
    """Round sign * magnitude * 2^lsb_weight once to FP32, flushing tiny results."""
    length = magnitude.bit_length()
    drop = length - FP32_SIGNIFICAND_BITS

    # Round to nearest even
    if drop > 0:
        significand = magnitude >> drop
        guard = magnitude >> (drop - 1) & 1
        sticky = magnitude & ((1 << (drop - 1)) - 1) != 0
        if guard and (sticky or significand & 1):
            significand += 1
    else:
        significand = magnitude << -drop

    # Carry into the next binade
    leading_weight = lsb_weight + length - 1
    if significand >> FP32_SIGNIFICAND_BITS:
        significand >>= 1
        leading_weight += 1

    biased = leading_weight + 127
    sign_bit = sign << 31
    if biased >= 255:
        return sign_bit | POSITIVE_INFINITY
    if biased <= 0:
        return sign_bit
    fraction = significand & ((1 << (FP32_SIGNIFICAND_BITS - 1)) - 1)
    return sign_bit | biased << 23 | fraction


def dot4(a, b, c):
    """FP32 result bits of a[0]*b[0] + ... + a[3]*b[3] + c on BF16/FP32 bits."""
    a_values = [bf16_operand(bits) for bits in a]
    b_values = [bf16_operand(bits) for bits in b]
    addend = fp32_operand(c)

    special = special_result(a_values, b_values, addend)
    if special is not None:
        return special

    terms = [product_term(x, y) for x, y in zip(a_values, b_values)]
    terms.append(addend_term(addend))
    total, lsb_weight = aligned_sum(terms)
    if total == 0:
        return zero_result(terms)
    return round_to_fp32(int(total < 0), abs(total), lsb_weight)


# Test helpers

def encode_float(value, exponent_bits, fraction_bits):
    """IEEE bits of a Python float, rounded to nearest even, with denormals."""
    sign = int(math.copysign(1.0, value) < 0)
    sign_bit = sign << (exponent_bits + fraction_bits)
    all_ones = (1 << exponent_bits) - 1
    if math.isnan(value):
        return all_ones << fraction_bits | 1 << (fraction_bits - 1)
    if math.isinf(value):
        return sign_bit | all_ones << fraction_bits
    if value == 0:
        return sign_bit

    # Exact integer significand of the double
    mantissa, exponent = math.frexp(abs(value))
    significand = int(mantissa * (1 << 53))
    weight = exponent - 53
    bias = all_ones >> 1

    # Keep fraction_bits + 1 bits, fewer for denormals
    leading = weight + significand.bit_length() - 1
    lsb = max(leading - fraction_bits, 1 - bias - fraction_bits)
    drop = lsb - weight
    if drop > 0:
        kept = significand >> drop
        remainder = significand & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
    else:
        kept = significand << -drop

    # Renormalize after a rounding carry
    if kept >> (fraction_bits + 1):
        kept >>= 1
        lsb += 1
    if kept >> fraction_bits == 0:
        return sign_bit | kept
    biased = lsb + fraction_bits + bias
    if biased >= all_ones:
        return sign_bit | all_ones << fraction_bits
    return sign_bit | biased << fraction_bits | kept & ((1 << fraction_bits) - 1)


def decode_float(bits, exponent_bits, fraction_bits):
    """Python float of IEEE bits (NaNs give nan, denormals their value)."""
    all_ones = (1 << exponent_bits) - 1
    sign = -1.0 if bits >> (exponent_bits + fraction_bits) & 1 else 1.0
    exponent = bits >> fraction_bits & all_ones
    fraction = bits & ((1 << fraction_bits) - 1)
    bias = all_ones >> 1
    if exponent == all_ones:
        return math.nan if fraction else sign * math.inf
    if exponent == 0:
        return sign * math.ldexp(fraction, 1 - bias - fraction_bits)
    significand = 1 << fraction_bits | fraction
    return sign * math.ldexp(significand, exponent - bias - fraction_bits)


def bf16_from_float(value):
    return encode_float(value, 8, 7)


def fp32_from_float(value):
    return encode_float(value, 8, 23)


def float_from_bf16(bits):
    return decode_float(bits, 8, 7)


def float_from_fp32(bits):
    return decode_float(bits, 8, 23)

# Dot-product arithmetic tests

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mxu_arith import dot4, float_from_bf16, float_from_fp32  # noqa: E402

# Frequent BF16 values
ONE = 0x3F80
TWO = 0x4000
HALF = 0x3F00
MINUS_ONE = 0xBF80
INF = 0x7F80
MINUS_INF = 0xFF80
ZERO = 0x0000
MINUS_ZERO = 0x8000

# Powers of two (BF16)
P_M12 = 0x3980
P_M15 = 0x3800
P_M20 = 0x3580
P_M25 = 0x3300
P_M63_NEG = 0xA000
P_M64 = 0x1F80
P_M75 = 0x1A00
P_M75_NEG = 0x9A00
P_M76 = 0x1980
P_51 = 0x5900
P_52 = 0x5980
P_127 = 0x7F00
P_127_NEG = 0xFF00


def pad(values, fill):
    return list(values) + [fill] * (4 - len(values))


def case(label, a, b, c, expected):
    return (label, pad(a, ZERO), pad(b, ZERO), c, expected)


CASES = [
    # Exact sums
    case("1+2+3+4 plus 0.5 is 10.5",
         [ONE, TWO, 0x4040, 0x4080], [ONE] * 4, 0x3F000000, 0x41280000),
    case("full significands 1.9921875^2 exact",
         [0x3FFF], [0x3FFF], 0x00000000, 0x407E0100),
    case("product 3*2 plus addend 0.5",
         [0x4040], [TWO], 0x3F000000, 0x40D00000),
    case("negative product -1.5*2 plus 1 is -2",
         [0xBFC0], [TWO], 0x3F800000, 0xC0000000),

    # Round to nearest even
    case("tie 1+2^-24 rounds down to even 1.0",
         [P_M12], [P_M12], 0x3F800000, 0x3F800000),
    case("tie 1+3*2^-24 rounds up to even 1+2^-22",
         [P_M12], [P_M12], 0x3F800001, 0x3F800002),
    case("negative tie -(1+3*2^-24) rounds to -(1+2^-22)",
         [P_M12 | 0x8000], [P_M12], 0xBF800001, 0xBF800002),
    case("above tie 1+2^-24+2^-40 rounds up",
         [P_M12, P_M20], [P_M12, P_M20], 0x3F800000, 0x3F800001),
    case("addend 2^24 plus 3.5 rounds up to 2^24+4",
         [ONE, ONE, ONE, HALF], [ONE] * 4, 0x4B800000, 0x4B800002),

    # Rounding carry
    case("2-2^-23 plus 2^-24 carries to 2.0",
         [P_M12], [P_M12], 0x3FFFFFFF, 0x40000000),

    # Truncation below the window
    case("tiny 2^-50 lost, tie 1+2^-24 rounds to even 1.0",
         [P_M12, P_M25], [P_M12, P_M25], 0x3F800000, 0x3F800000),
    case("tiny -2^-50 lost, tie 1+3*2^-24 rounds up to 1+2^-22",
         [P_M12, P_M25 | 0x8000], [P_M12, P_M25], 0x3F800001, 0x3F800002),
    case("negative -1.5*2^-43 straddles the window, magnitude cut to 2^-43",
         [ONE, 0x3A80, 0xB4C0], [ONE, 0x3A80, 0x3500], 0xBF800000,
         0x357FFFFE),
    case("positive 1.5*2^-43 straddles the window, cut to 2^-43",
         [ONE, 0x3A80, 0x34C0], [ONE, 0x3A80, 0x3500], 0xBF800000,
         0x35800001),
    case("addend 1.0 lost under cancelled 2^129 products",
         [P_127, P_127_NEG], [0x4080, 0x4080], 0x3F800000, 0x00000000),

    # Headroom
    case("four 1.9921875^2 plus 4-2^-22 fill the headroom bits",
         [0x3FFF] * 4, [0x3FFF] * 4, 0x407FFFFF, 0x419F0080),

    # Cancellation
    case("(1+2^-7)^2 minus (1+2^-6) leaves 2^-14",
         [0x3F81], [0x3F81], 0xBF820000, 0x38800000),
    case("1+2^-30 minus 1 keeps 2^-30 from deep in the window",
         [ONE, P_M15], [ONE, P_M15], 0xBF800000, 0x30800000),
    case("-1 plus 1+2^-23 leaves 2^-23",
         [MINUS_ONE], [ONE], 0x3F800001, 0x34000000),

    # Zero results
    case("1 minus 1 is +0",
         [ONE], [ONE], 0xBF800000, 0x00000000),
    case("-1 plus 1 is +0",
         [MINUS_ONE], [ONE], 0x3F800000, 0x00000000),
    case("all +0 terms give +0",
         [], [], 0x00000000, 0x00000000),
    case("all -0 terms give -0",
         [MINUS_ZERO] * 4, [ONE] * 4, 0x80000000, 0x80000000),
    case("-1*+0 products and -0 addend give -0",
         [MINUS_ONE] * 4, [ZERO] * 4, 0x80000000, 0x80000000),
    case("-0 products and +0 addend give +0",
         [MINUS_ZERO] * 4, [ONE] * 4, 0x00000000, 0x00000000),
    case("+0 products and -0 addend give +0",
         [], [], 0x80000000, 0x00000000),
    case("one +0 product among -0 terms gives +0",
         [MINUS_ZERO, MINUS_ZERO, MINUS_ZERO, ZERO], [ONE] * 4,
         0x80000000, 0x00000000),

    # Denormal inputs
    case("denormal addend flushed to +0",
         [], [], 0x00000001, 0x00000000),
    case("negative denormal addend is -0, with -0 products gives -0",
         [MINUS_ZERO] * 4, [ONE] * 4, 0x80400000, 0x80000000),
    case("denormal BF16 times 2^127 flushed",
         [0x0040], [P_127], 0x00000000, 0x00000000),
    case("denormal BF16 times 1 does not disturb 1.0",
         [0x007F], [ONE], 0x3F800000, 0x3F800000),

    # Result underflow
    case("2^-126 - 2^-127 flushed to +0",
         [P_M63_NEG], [P_M64], 0x00800000, 0x00000000),
    case("-2^-126 + 2^-127 flushed to -0",
         [0x2000], [P_M64], 0x80800000, 0x80000000),
    case("2^-126 - 2^-150 exact below normal, flushed",
         [P_M75_NEG], [P_M75], 0x00800000, 0x00000000),
    case("2^-126 - 2^-151 rounds up to 2^-126, kept",
         [P_M75_NEG], [P_M76], 0x00800000, 0x00800000),

    # Overflow
    case("max float plus 2^103 tie rounds to +inf",
         [P_52], [P_51], 0x7F7FFFFF, 0x7F800000),
    case("max float plus 2^102 stays max float",
         [P_52], [0x5880], 0x7F7FFFFF, 0x7F7FFFFF),
    case("2^127*2^127 overflows to +inf",
         [P_127], [P_127], 0x00000000, 0x7F800000),
    case("-2^127*2^127 overflows to -inf",
         [P_127_NEG], [P_127], 0x00000000, 0xFF800000),
    case("two 2^127 products sum to +inf",
         [P_127, P_127], [ONE, ONE], 0x00000000, 0x7F800000),

    # Infinities
    case("inf*1 plus 1 is +inf",
         [INF], [ONE], 0x3F800000, 0x7F800000),
    case("inf*-2 is -inf",
         [INF], [0xC000], 0x00000000, 0xFF800000),
    case("-inf addend with finite products is -inf",
         [ONE], [ONE], 0xFF800000, 0xFF800000),
    case("+inf product and +inf addend is +inf",
         [MINUS_INF], [MINUS_ONE], 0x7F800000, 0x7F800000),
    case("inf product beats overflowing finite products",
         [P_127, INF], [P_127, MINUS_ONE], 0x00000000, 0xFF800000),

    # Invalid operations
    case("inf*0 is NaN",
         [INF], [ZERO], 0x3F800000, 0x7FC00000),
    case("0*-inf is NaN",
         [ZERO], [MINUS_INF], 0x00000000, 0x7FC00000),
    case("inf*denormal is NaN (denormal is zero)",
         [INF], [0x0001], 0x00000000, 0x7FC00000),
    case("+inf product and -inf addend is NaN",
         [INF], [ONE], 0xFF800000, 0x7FC00000),
    case("+inf and -inf products are NaN",
         [INF, INF], [ONE, MINUS_ONE], 0x00000000, 0x7FC00000),

    # NaN inputs
    case("quiet NaN in A",
         [0x7FC1], [ONE], 0x3F800000, 0x7FC00000),
    case("negative NaN in B",
         [ONE], [0xFFC0], 0x00000000, 0x7FC00000),
    case("signalling NaN addend",
         [ONE], [ONE], 0x7F800001, 0x7FC00000),
    case("NaN times zero",
         [0x7F81], [ZERO], 0x00000000, 0x7FC00000),
    case("NaN with an infinite addend",
         [0xFFFF], [ONE], 0x7F800000, 0x7FC00000),

    # Term ordering
    case("addend 2^30 absorbs four products of 1",
         [ONE] * 4, [ONE] * 4, 0x4E800000, 0x4E800000),
    case("products sum 12 larger than addend 2^-20",
         [0x3FC0] * 4, [TWO] * 4, 0x35800000, 0x41400001),
    case("largest product in the last position",
         [ONE, ONE, ONE, 0x4380], [HALF, HALF, HALF, ONE], 0x00000000,
         0x4380C000),
]


def round_exact(value):
    """Correctly rounded FP32 bits of an exact Fraction, with flush and overflow."""
    if value == 0:
        return 0
    sign = int(value < 0)
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return sign << 31 | 0x7F800000
    if biased <= 0:
        return sign << 31
    return sign << 31 | biased << 23 | significand & 0x7FFFFF


def random_in_window_case(generator):
    # Keep exponents narrow so that no term reaches below the window, which
    # makes the result equal to the correctly rounded exact sum.
    def value(bits, exponent_low, exponent_high):
        sign = generator.getrandbits(1)
        exponent = generator.randint(exponent_low, exponent_high)
        return sign << (bits - 1) | exponent << (bits - 9) | generator.getrandbits(bits - 9)

    a = [value(16, 120, 134) for _ in range(4)]
    b = [value(16, 120, 134) for _ in range(4)]
    c = value(32, 120, 134)
    exact = sum(Fraction(float_from_bf16(x)) * Fraction(float_from_bf16(y))
                for x, y in zip(a, b))
    exact += Fraction(float_from_fp32(c))
    return a, b, c, round_exact(exact)


def check_case(label, a, b, c, expected):
    result = dot4(a, b, c)
    assert result == expected, (
        f"{label}: got {result:08X}, expected {expected:08X}")


def test_hand_worked_cases():
    for entry in CASES:
        check_case(*entry)


def test_random_in_window_sums():
    generator = random.Random(1)
    for _ in range(2000):
        a, b, c, expected = random_in_window_case(generator)
        check_case("random in-window sum", a, b, c, expected)


def main():
    passed = 0
    failed = 0

    # Run hand-worked cases
    for label, a, b, c, expected in CASES:
        try:
            check_case(label, a, b, c, expected)
            passed += 1
            print(f"ok    {label}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {error}")

    # Run random cross-check
    try:
        test_random_in_window_sums()
        passed += 1
        print("ok    2000 random in-window sums match exact rounding")
    except AssertionError as error:
        failed += 1
        print(f"FAIL  {error}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

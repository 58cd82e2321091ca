import math

LOG2E = 1549082005          # log2(e), Q2.30
LN2 = 2977044472            # ln(2), Q0.32
C3 = 715827883              # 1/6, Q0.32
C4 = 178956971              # 1/24, Q0.32
C105 = 1127428915           # 1.05, Q2.30
ONE = 1 << 24               # 1.0, Q8.24
MASK32 = (1 << 32) - 1

EXP_TABLE = (
    2147483648, 2242560872, 2341847524, 2445529972,
    2553802834, 2666869345, 2784941738, 2908241642,
    3037000500, 3171459999, 3311872529, 3458501653,
    3611622603, 3771522796, 3938502376, 4112874773,
)


def sat32(x):
    return min(x, MASK32)


def isqrt(v):
    return math.isqrt(v)


def exp2(t):
    # t is signed Q12.24, held in 36 bits
    if not -(1 << 35) <= t < (1 << 35):
        raise ValueError("exp2 argument outside 36 bits: %d" % t)
    e = t >> 24
    f = t & ((1 << 24) - 1)
    fh = f >> 20
    fl = f & ((1 << 20) - 1)
    g = (fl * LN2) >> 24
    y = C3 + ((g * C4) >> 32)
    y = (1 << 31) + ((g * y) >> 32)
    y = (1 << 32) + ((g * y) >> 32)
    y = (1 << 32) + ((g * y) >> 32)
    m = min((EXP_TABLE[fh] * y) >> 32, MASK32)
    return m, e


def fixed(pair, frac):
    m, e = pair
    k = e - 31 + frac
    if k >= 0:
        return sat32(m << k)
    return sat32(m >> -k)


def mulnorm(a, b):
    ma, ea = a
    mb, eb = b
    p = ma * mb
    if p >= 1 << 63:
        return p >> 32, ea + eb + 1
    return p >> 31, ea + eb


def norm(v, frac):
    if v <= 0:
        raise ValueError("norm of a value that is not positive")
    length = v.bit_length()
    if length > 32:
        m = v >> (length - 32)
    else:
        m = v << (32 - length)
    return m, length - 1 - frac


def pair_value(pair):
    m, e = pair
    return math.ldexp(m, e - 31)

from dataclasses import dataclass

from .arith import C105, LOG2E, MASK32, exp2, fixed, isqrt

SIGMA_LO_RESET = 0x0028F5C3
SIGMA_HI_RESET = 0x20000000
TOLERANCE_RESET = 0x000000A8

T_MIN = 45965
T_MAX = 8 << 24
R_MAX = 1 << 22

REVISIONS = (1, 2, 3)
ZERO_PRICE_REVISION = 3     # first revision that takes M = 0 as out of bounds


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign(x):
    return (x > 0) - (x < 0)


@dataclass(frozen=True)
class Config:
    sigma_lo: int = SIGMA_LO_RESET
    sigma_hi: int = SIGMA_HI_RESET
    tolerance: int = TOLERANCE_RESET


@dataclass(frozen=True)
class Quote:
    spot: int           # Q16.16
    strike: int         # Q16.16
    expiry: int         # Q8.24
    rate: int           # signed Q8.24
    market: int         # Q16.16
    steps: int
    put: int
    tag: int

    def word(self):
        return (
            (self.spot & MASK32)
            | (self.strike & MASK32) << 32
            | (self.expiry & MASK32) << 64
            | (self.rate & MASK32) << 96
            | (self.market & MASK32) << 128
            | (self.steps & 0x1FF) << 160
            | (self.put & 1) << 169
            | (self.tag & MASK32) << 192
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            spot=word & MASK32,
            strike=(word >> 32) & MASK32,
            expiry=(word >> 64) & MASK32,
            rate=to_signed(word >> 96, 32),
            market=(word >> 128) & MASK32,
            steps=(word >> 160) & 0x1FF,
            put=(word >> 169) & 1,
            tag=(word >> 192) & MASK32,
        )


@dataclass(frozen=True)
class Constants:
    sqrt_dt: int        # Q2.30
    a: int              # exp(r dt), Q2.30
    disc: int           # exp(-r dt), Q2.30
    s0k: int            # S/K, Q8.24
    mk: int             # M/K, Q8.24
    lo: int             # Q4.28
    hi: int             # Q4.28
    floored: int
    strike: int
    steps: int
    put: int
    tag: int


def constants(quote, config, revision=2):
    """Quote constants, or None when a bound fails (status RANGE)."""
    if revision not in REVISIONS:
        raise ValueError("no revision %r" % (revision,))
    S, K, T, r, M, N = quote.spot, quote.strike, quote.expiry, quote.rate, quote.market, quote.steps

    # FIELD BOUNDS
    if not 1 <= N <= 511:
        return None
    if S <= 0 or K <= 0 or K > 16 * S or S > 16 * K:
        return None
    if M > 16 * K:
        return None
    if M == 0 and revision >= ZERO_PRICE_REVISION:
        return None
    if not T_MIN <= T <= T_MAX:
        return None
    if abs(r) > R_MAX:
        return None
    if abs(r) * T > N << 46:
        return None

    # TIME STEP AND FLOOR
    sqrt_dt = isqrt((T << 36) // N)
    floor = (abs(r) * sqrt_dt * C105) >> 56
    lo = max(config.sigma_lo, floor)
    hi = config.sigma_hi

    # BRACKET BOUNDS
    if hi * sqrt_dt > 1 << 59:
        return None
    if lo * sqrt_dt < 1 << 38:
        return None
    if not lo < hi:
        return None

    # GROWTH AND DISCOUNT
    rt = (r * T) >> 24
    rtl = (rt * LOG2E) >> 30
    t_a = sign(rtl) * (abs(rtl) // N)
    a = fixed(exp2(t_a), 30)
    disc = fixed(exp2(-t_a), 30)

    return Constants(
        sqrt_dt=sqrt_dt,
        a=a,
        disc=disc,
        s0k=(S << 24) // K,
        mk=(M << 24) // K,
        lo=lo,
        hi=hi,
        floored=int(floor > config.sigma_lo),
        strike=K,
        steps=N,
        put=quote.put,
        tag=quote.tag,
    )

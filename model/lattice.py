from dataclasses import dataclass

import numpy as np

from .arith import LOG2E, MASK32, ONE, exp2, fixed, mulnorm, norm, sat32
from .quote import to_signed

SATURATED = MASK32


@dataclass(frozen=True)
class Trial:
    pu: int             # Q1.23
    pd: int             # Q1.23
    u: int              # Q3.29
    d: int              # Q3.29
    seed_m: int         # Q1.31
    seed_e: int         # signed, 12 bits
    steps: int
    put: int

    def word(self):
        for value, bits in ((self.pu, 24), (self.pd, 24), (self.u, 32), (self.d, 32), (self.seed_m, 32)):
            if not 0 <= value < 1 << bits:
                raise ValueError("trial field outside its format")
        if not -2048 <= self.seed_e < 2048:
            raise ValueError("seed exponent outside 12 bits")
        return (
            self.pu
            | self.pd << 24
            | self.u << 48
            | self.d << 80
            | self.seed_m << 112
            | (self.seed_e & 0xFFF) << 144
            | (self.steps & 0x1FF) << 156
            | (self.put & 1) << 165
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            pu=word & 0xFFFFFF,
            pd=(word >> 24) & 0xFFFFFF,
            u=(word >> 48) & MASK32,
            d=(word >> 80) & MASK32,
            seed_m=(word >> 112) & MASK32,
            seed_e=to_signed(word >> 144, 12),
            steps=(word >> 156) & 0x1FF,
            put=(word >> 165) & 1,
        )


def factors(constants, sigma):
    """Step exponent t_x, u, d and p for one trial volatility (Q4.28)."""
    x = (sigma * constants.sqrt_dt) >> 28
    t_x = (x * LOG2E) >> 36
    u = fixed(exp2(t_x), 29)
    d = fixed(exp2(-t_x), 29)
    num = (constants.a >> 1) - d
    den = u - d
    if num <= 0:
        p = 0
    else:
        p = min((num << 24) // den, (1 << 24) - 1)
    return t_x, u, d, p


def setup(constants, sigma):
    """Trial word for one trial volatility (Q4.28)."""
    N = constants.steps
    t_x, u, d, p = factors(constants, sigma)

    # PROBABILITIES
    pu = (p * constants.disc) >> 31
    pd = (((1 << 24) - p) * constants.disc) >> 31

    # TERMINAL START SPOT
    me, ee = exp2(-(N * t_x))
    q = constants.s0k * me
    length = q.bit_length()
    seed_m = q >> (length - 32)
    seed_e = ee + length - 1 - 55
    return Trial(pu=pu, pd=pd, u=u, d=d, seed_m=seed_m, seed_e=seed_e, steps=N, put=constants.put)


def spot(pair):
    m, e = pair
    if e >= 8:
        return SATURATED
    shift = 7 - e
    if shift >= 32:
        return 0
    return m >> shift


def terminal_chain(trial):
    """Mantissa and exponent of S0 u^(2j - N) / K for j = 0..N."""
    powers = {}
    square = norm(trial.u, 29)
    for h in (1, 2, 4, 8, 16):
        square = mulnorm(square, square)
        powers[h] = square
    chain = [(trial.seed_m, trial.seed_e)]
    for j in range(1, trial.steps + 1):
        if j < 16:
            h = 1 << (j.bit_length() - 1)
            chain.append(mulnorm(chain[j - h], powers[h]))
        else:
            chain.append(mulnorm(chain[j - 16], powers[16]))
    return chain


def terminal_spots(trial):
    return [spot(pair) for pair in terminal_chain(trial)]


def exercise(s, put):
    if put:
        return ONE - s if s < ONE else 0
    return s - ONE if s > ONE else 0


def mulspot(s, f):
    return sat32((s * f) >> 29)


def node(trial, k, upper, lower):
    """One node update from its two children, each a (value, spot) pair."""
    if k % 2:
        s = mulspot(lower[1], trial.u)
    else:
        s = mulspot(upper[1], trial.d)
    cont = sat32((trial.pu * upper[0] + trial.pd * lower[0]) >> 23)
    return max(cont, exercise(s, trial.put)), s


def _exercise_vector(s, put):
    one = np.uint64(ONE)
    if put:
        return one - np.minimum(s, one)
    return np.maximum(s, one) - one


def levels(trial):
    """Every level from the terminal one to the root, as (values, spots) arrays."""
    N = trial.steps
    sat = np.uint64(SATURATED)
    u = np.uint64(trial.u)
    d = np.uint64(trial.d)
    pu = np.uint64(trial.pu)
    pd = np.uint64(trial.pd)
    shift_spot = np.uint64(29)
    shift_value = np.uint64(23)

    s = np.array(terminal_spots(trial), dtype=np.uint64)
    v = _exercise_vector(s, trial.put)
    out = [(v, s)]
    for k in range(1, N + 1):
        n = N - k
        if k % 2:
            child, factor = s[: n + 1], u
        else:
            child, factor = s[1 : n + 2], d
        s = np.minimum((child * factor) >> shift_spot, sat)
        cont = np.minimum((pu * v[1 : n + 2] + pd * v[: n + 1]) >> shift_value, sat)
        v = np.maximum(cont, _exercise_vector(s, trial.put))
        out.append((v, s))
    return out


def root(trial):
    """V(0, 0), Q8.24 of the strike."""
    return int(levels(trial)[-1][0][0])

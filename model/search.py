from dataclasses import dataclass, field

from .arith import MASK32, sat32
from .lattice import root, setup
from .quote import constants, sign

CONVERGED = 0
MAXITER = 1
OUTSIDE = 2
RANGE = 3

MAX_ITERATIONS = 12
LIMIT_MIN = 3


@dataclass
class Result:
    tag: int
    volatility: int     # Q4.28
    price: int          # Q16.16
    iterations: int
    status: int
    floored: int
    trials: list = field(default_factory=list)      # (sigma, trial, root) per pricing
    bisections: int = 0
    equal_prices: int = 0

    def word(self):
        return (
            (self.tag & MASK32)
            | (self.volatility & MASK32) << 32
            | (self.price & MASK32) << 64
            | (self.iterations & 0xF) << 96
            | (self.status & 0x3) << 100
            | (self.floored & 1) << 102
        )


def limit_schedule(limit):
    """Limit at the test after each pricing, from a fixed limit or a function of the pricing count."""
    schedule = limit if callable(limit) else (lambda i: limit)

    def checked(i):
        value = schedule(i)
        if not LIMIT_MIN <= value <= MAX_ITERATIONS:
            raise ValueError("iteration limit %r outside %d to %d" % (value, LIMIT_MIN, MAX_ITERATIONS))
        return value

    return checked


def changed_limit(old, new, after):
    """Limit that the core takes from new after the test of pricing `after` (0 means from the start)."""
    return lambda i: old if i <= after else new


def solve(quote, config, pricer=root, limit=MAX_ITERATIONS, revision=2):
    """Whole search of one quote, as the engine of the given revision retires it."""
    limit_at = limit_schedule(limit)
    c = constants(quote, config, revision)
    if c is None:
        return Result(tag=quote.tag, volatility=0, price=0, iterations=0, status=RANGE, floored=0)

    lo, hi = c.lo, c.hi
    result = Result(tag=c.tag, volatility=0, price=0, iterations=0, status=CONVERGED, floored=c.floored)

    def retire(status, sigma, price, i):
        result.status = status
        result.volatility = sigma
        result.price = sat32((price * c.strike) >> 24)
        result.iterations = i
        return result

    sigma = lo
    sigma_a = price_a = None
    for i in range(1, MAX_ITERATIONS + 1):
        trial = setup(c, sigma)
        price = pricer(trial)
        result.trials.append((sigma, trial, price))
        diff = price - c.mk

        # RETIRE
        if abs(diff) <= config.tolerance:
            return retire(CONVERGED, sigma, price, i)
        if i == 1:
            sigma_a, price_a, sigma = sigma, price, hi
            continue
        if i == 2 and price_a - c.mk > 0:
            return retire(OUTSIDE, sigma_a, price_a, i)
        if i == 2 and diff < 0:
            return retire(OUTSIDE, sigma, price, i)
        if i >= limit_at(i):
            return retire(MAXITER, sigma, price, i)

        # BRACKET
        if i >= 3:
            if diff < 0:
                lo = sigma
            else:
                hi = sigma

        # SECANT OR BISECTION
        ga = price_a - c.mk
        den = diff - ga
        num = diff * (sigma - sigma_a)
        if den == 0 or abs(num) >= abs(den) << 32:
            following = (lo + hi) >> 1
            result.bisections += 1
            result.equal_prices += int(den == 0)
        else:
            step = sign(num) * sign(den) * (abs(num) // abs(den))
            following = sigma - step
            if following <= lo or following >= hi:
                following = (lo + hi) >> 1
                result.bisections += 1
        sigma_a, price_a, sigma = sigma, price, following
    raise AssertionError("search ran past its last iteration")


def trajectory(quote, config, old, new, pricer=root, revision=2):
    """Results of one quote whose limit moves from old to new, indexed by the pricings tested under old."""
    prices = {}

    def cached(trial):
        if trial not in prices:
            prices[trial] = pricer(trial)
        return prices[trial]

    return [solve(quote, config, cached, changed_limit(old, new, after), revision)
            for after in range(MAX_ITERATIONS + 1)]

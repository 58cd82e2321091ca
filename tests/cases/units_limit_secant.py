#!/usr/bin/env python3
"""Write the secant unit vectors of revision 2, in which the pricing limit L
runs from 3 to 12."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "units"))

from gen_vectors import pack, quotes_in_range, random_step_inputs, search_step, synthetic_pricer  # noqa: E402
from model.lattice import root, setup  # noqa: E402
from model.quote import Config, Quote, constants  # noqa: E402
from model.search import CONVERGED, MAX_ITERATIONS, MAXITER, OUTSIDE, solve, trajectory  # noqa: E402

COMMAND = "python3 tests/cases/units_limit_secant.py"
LIMITS = range(3, 13)
WIDTH = 448


# SEARCH STEP WITH A LIMIT

def limited_step(limit, i, price, market, tolerance, lo, hi, sigma_a, price_a, sigma_b):
    """One search step under the limit L. A count at or past L that neither
    converges nor leaves the bracket at i = 2 retires MAXITER, as the step at
    i = 12 does with L = 12."""
    outputs = search_step(i, price, market, tolerance, lo, hi, sigma_a, price_a, sigma_b)
    if outputs[0] or i < limit:
        return outputs
    return 1, MAXITER, sigma_b, price, 0, lo, hi


def limit_word(rng, limit, inputs, outputs):
    return pack([(limit, 4), (inputs[0], 4)] + [(v, 32) for v in inputs[1:]] + [(rng.getrandbits(16), 16),
                (outputs[0], 1), (outputs[1], 2)] + [(v, 32) for v in outputs[2:]])


# TRAJECTORIES

def search_quote(rng):
    """A quote and pricer as the unit vectors of release 1.1 draw them, with
    the market always inside the bracket's prices and the tolerance often 0,
    so that many searches run to the last pricing."""
    while True:
        quote, config, c = quotes_in_range(rng, 1)[0]
        if rng.random() < 0.5:
            config = Config(sigma_lo=config.sigma_lo, sigma_hi=config.sigma_hi, tolerance=0)
        quote = Quote(spot=max(1 << 20, min(quote.spot, 1 << 28)), strike=1 << 24, expiry=quote.expiry,
                      rate=quote.rate, market=0, steps=rng.choice([1, 2, 7, 31]), put=quote.put, tag=quote.tag)
        c = constants(quote, config)
        if c is None:
            continue
        pricer = synthetic_pricer(rng) if rng.random() < 0.8 else root
        ends = sorted((pricer(setup(c, c.lo)), pricer(setup(c, c.hi))))
        market = rng.randrange(ends[0], ends[1] + 1)
        quote = Quote(spot=quote.spot, strike=quote.strike, expiry=quote.expiry, rate=quote.rate,
                      market=min(market, 16 * quote.strike), steps=quote.steps, put=quote.put, tag=quote.tag)
        return quote, config, pricer


def trajectory_steps(quote, config, pricer):
    """The steps of the model's search at L = 12, as secant inputs."""
    c = constants(quote, config)
    result = solve(quote, config, pricer=pricer)
    steps = []
    lo, hi = c.lo, c.hi
    sigma_a = price_a = 0
    for index, (sigma, _, price) in enumerate(result.trials):
        inputs = (index + 1, price, c.mk, config.tolerance, lo, hi, sigma_a, price_a, sigma)
        outputs = search_step(*inputs)
        steps.append((inputs, outputs))
        lo, hi = outputs[5], outputs[6]
        sigma_a, price_a = sigma, price
    return steps


def check_with_model(quote, config, pricer, steps, limit):
    """Each step of the search at 12, tested under L, against the model's
    search whose limit drops from 12 to L just before that test."""
    results = trajectory(quote, config, MAX_ITERATIONS, limit, pricer)
    for inputs, _ in steps:
        i = inputs[0]
        result = results[i - 1]
        outputs = limited_step(limit, *inputs)
        if outputs[0]:
            agrees = (result.iterations, result.status, result.volatility, result.price) == (i,) + outputs[1:4]
        else:
            agrees = result.iterations > i and result.trials[i][0] == outputs[4]
        if not agrees:
            raise AssertionError("step under L = %d disagrees with the model at %r" % (limit, inputs))


def trajectory_vectors(rng, count):
    """Every step of a whole search under every limit, the steps past a lowered
    limit included, since a quote can meet its next test there."""
    words = []
    histogram = {}
    while len(words) < count:
        quote, config, pricer = search_quote(rng)
        steps = trajectory_steps(quote, config, pricer)
        if len(steps) < 3 and rng.random() < 0.8:
            continue
        for limit in LIMITS:
            check_with_model(quote, config, pricer, steps, limit)
            for inputs, _ in steps:
                outputs = limited_step(limit, *inputs)
                words.append(limit_word(rng, limit, inputs, outputs))
                key = (outputs[0], outputs[1], (inputs[0] > limit) - (inputs[0] < limit))
                histogram[key] = histogram.get(key, 0) + 1
    return words, histogram


# SINGLE STEPS

def edge_vectors(rng):
    """Counts one below, at and one past each limit, a converging step past
    the limit, and the OUTSIDE tests at i = 2 under the lowest limit."""
    words = []
    for limit in LIMITS:
        for i in sorted({max(1, limit - 1), limit, min(12, limit + 1), 12}):
            for converge in (False, True):
                inputs = list(random_step_inputs(rng))
                inputs[0] = i
                if converge:
                    inputs[3] = abs(inputs[1] - inputs[2])
                elif abs(inputs[1] - inputs[2]) <= inputs[3]:
                    inputs[3] = 0
                    inputs[1] = inputs[2] + 1 if inputs[2] < (1 << 32) - 1 else inputs[2] - 1
                words.append(limit_word(rng, limit, inputs, limited_step(limit, *inputs)))
    for i in (1, 2):
        for _ in range(8):
            inputs = list(random_step_inputs(rng))
            inputs[0] = i
            words.append(limit_word(rng, 3, inputs, limited_step(3, *inputs)))
    return words


def random_vectors(rng, count):
    words = []
    while len(words) < count:
        limit = rng.choice(LIMITS)
        inputs = random_step_inputs(rng)
        words.append(limit_word(rng, limit, inputs, limited_step(limit, *inputs)))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "units_limit_secant.mem"))
    parser.add_argument("--seed", type=int, default=20250312)
    parser.add_argument("--count", type=int, default=3000, help="trajectory steps, about")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # The unchanged step is this file's step at L = 12.
    for _ in range(2000):
        inputs = random_step_inputs(rng)
        if limited_step(12, *inputs) != search_step(*inputs):
            raise AssertionError("step at L = 12 differs from release 1.1 at %r" % (inputs,))

    words, histogram = trajectory_vectors(rng, args.count)
    words += edge_vectors(rng)
    words += random_vectors(rng, args.count // 3)
    maxiter_past = histogram.get((1, MAXITER, 1), 0)
    maxiter_at = histogram.get((1, MAXITER, 0), 0)
    if maxiter_past == 0 or maxiter_at == 0:
        raise AssertionError("no MAXITER step at or past its limit")

    digits = WIDTH // 4
    with open(args.out, "w") as out:
        out.write("// Generated by %s from the reference model's searches; do not edit.\n" % COMMAND)
        out.write("// ivs_secant with a limit: limit[442:439], iteration[438:435], price[434:403], "
                  "market[402:371], tolerance[370:339], lo[338:307], hi[306:275], sigma_a[274:243], "
                  "price_a[242:211], sigma_b[210:179], tag[178:163], retire[162], status[161:160], "
                  "report_sigma[159:128], report_price[127:96], next_sigma[95:64], lo[63:32], hi[31:0]\n")
        out.write("// First word: vector count. Then one vector a line, %d bits.\n" % WIDTH)
        out.write("%0*x\n" % (digits, len(words)))
        for word in words:
            out.write("%0*x\n" % (digits, word))
    print("%s: %d vectors, %d MAXITER at the limit, %d past it, %d converged, %d outside" % (
        Path(args.out).name, len(words), maxiter_at, maxiter_past,
        sum(v for k, v in histogram.items() if k[:2] == (1, CONVERGED)),
        sum(v for k, v in histogram.items() if k[:2] == (1, OUTSIDE))))


if __name__ == "__main__":
    main()

import numpy as np

from . import reference
from .lattice import root, setup
from .quote import Config, Quote, constants
from .lattice import levels
from .schedule import SEED, pricing_time, simulate, sustained
from .search import solve

ACCURACY_LIMIT = 1.0e-4     # of the strike
ACCURACY_STEPS = ((511, 0.7), (511, 1.0), (127, 0.3), (31, 2.0))
RATIOS = (0.8, 1.0, 1.2)


def accuracy_case(steps, sigma, put, ratio, expiry=1.0, rate=0.05):
    """Model root and double-precision root, both in units of the strike."""
    quote = Quote(
        spot=round(100.0 * ratio * 65536),
        strike=100 << 16,
        expiry=round(expiry * (1 << 24)),
        rate=round(rate * (1 << 24)),
        market=0,
        steps=steps,
        put=put,
        tag=0,
    )
    c = constants(quote, Config())
    trial_sigma = round(sigma * (1 << 28))
    model = root(setup(c, trial_sigma)) / (1 << 24)
    double = reference.price(
        c.s0k / (1 << 24), quote.expiry / (1 << 24), quote.rate / (1 << 24), trial_sigma / (1 << 28), steps, put
    )
    return model, double


def accuracy_table():
    rows = []
    for steps, sigma in ACCURACY_STEPS:
        for put in (0, 1):
            for ratio in RATIOS:
                model, double = accuracy_case(steps, sigma, put, ratio)
                rows.append((steps, sigma, put, ratio, model, double))
    return rows


def rounding_noise(steps, sigma=1.0, samples=200, spacing=1000):
    """Largest and rms departure (Q8.24 units) of the root from a quadratic in sigma."""
    quote = Quote(spot=100 << 16, strike=100 << 16, expiry=1 << 24, rate=round(0.05 * (1 << 24)),
                  market=0, steps=steps, put=0, tag=0)
    c = constants(quote, Config())
    start = round(sigma * (1 << 28))
    offsets = np.arange(samples, dtype=np.float64) * spacing
    prices = np.array([root(setup(c, start + int(offset))) for offset in offsets], dtype=np.float64)
    residual = prices - np.polyval(np.polyfit(offsets, prices, 2), offsets)
    return float(np.abs(residual).max()), float(np.sqrt(np.mean(residual ** 2)))


def root_spot_error(steps, sigma, ratio=1.0):
    quote = Quote(spot=round(100.0 * ratio * 65536), strike=100 << 16, expiry=1 << 24,
                  rate=round(0.05 * (1 << 24)), market=0, steps=steps, put=0, tag=0)
    c = constants(quote, Config())
    spot = int(levels(setup(c, round(sigma * (1 << 28))))[-1][1][0])
    return spot / c.s0k - 1.0


def idle_breakdown(gap, steps=127, per_slot=24, skip=2, window=20):
    """Edges without an issue per pricing, split by whether a slot was between pricings."""
    counts = [1, 1]

    def follow(pricing):
        if counts[pricing.slot] >= per_slot:
            return None
        counts[pricing.slot] += 1
        return (pricing.root_edge + gap, pricing.slot, steps)

    records, machine = simulate([(16, 0, steps), (17, 1, steps)], follow=follow)
    roots = {slot: sorted(p.root_edge for p in records if p.slot == slot) for slot in (0, 1)}
    first = max(roots[0][skip], roots[1][skip])
    last = min(roots[0][skip + window], roots[1][skip + window])
    issued = {edge for edge, _, _, _ in machine.issues}

    # A slot is between pricings from its level-0 issue to its next terminal-level start.
    between = {0: [], 1: []}
    ordered = sorted(records, key=lambda p: p.edge)
    for slot in (0, 1):
        mine = [p for p in ordered if p.slot == slot]
        for done, following in zip(mine, mine[1:]):
            between[slot].append((done.root_edge - 8, following.edge + SEED))

    def is_between(slot, edge):
        return any(start < edge < end for start, end in between[slot])

    pricings = sum(1 for slot in (0, 1) for root in roots[slot] if first < root <= last)
    split = {"both pricing": 0, "one between pricings": 0}
    for edge in range(first, last):
        if edge in issued:
            continue
        if is_between(0, edge) or is_between(1, edge):
            split["one between pricings"] += 1
        else:
            split["both pricing"] += 1
    return {name: count / pricings for name, count in split.items()}


def schedule_figures():
    single = {steps: pricing_time(steps) for steps in (31, 127, 511)}
    steady = {}
    for lanes in (4, 2):
        for gap in (48, 62):
            _, figure = sustained(gap, lanes=lanes)
            steady[(lanes, gap)] = figure
    return single, steady


def main():
    print("Accuracy, T 1, r 0.05, root value in units of the strike")
    print("%5s %5s %4s %5s %12s %12s %10s %s" % ("steps", "sigma", "type", "S/K", "model", "double", "error", ""))
    for steps, sigma, put, ratio, model, double in accuracy_table():
        error = model - double
        flag = "" if abs(error) <= ACCURACY_LIMIT else "FAIL"
        print("%5d %5.2f %4s %5.2f %12.8f %12.8f %10.2e %s" % (
            steps, sigma, "put" if put else "call", ratio, model, double, error, flag))

    print()
    print("Rounding noise of the root against sigma, call S/K 1.0, sigma 1.0 + k * 1000 * 2**-28, k < 200")
    for steps in (127, 511):
        largest, rms = rounding_noise(steps)
        print("%5d steps: largest %.0f, rms %.0f (TOLERANCE reset value 168)" % (steps, largest, rms))

    market = reference.price(1.0, 1.0, 0.05, 1.175, 511, 0) * 100.0
    quote = Quote(spot=100 << 16, strike=100 << 16, expiry=1 << 24, rate=round(0.05 * (1 << 24)),
                  market=round(market * 65536), steps=511, put=0, tag=0)
    result = solve(quote, Config())
    print("511-step call, S/K 1.0, market at the double price for sigma 1.175: status %d after %d pricings"
          % (result.status, result.iterations))

    print()
    for steps, sigma in ((511, 0.7), (511, 1.0)):
        print("Root spot against S/K, %d steps, sigma %.1f: %.2e" % (steps, sigma, root_spot_error(steps, sigma)))

    single, steady = schedule_figures()
    print()
    print("Pricing time with the other slot idle (LANES 4)")
    for steps, cycles in single.items():
        print("%5d steps %7d cycles" % (steps, cycles))
    print()
    print("Sustained 127-step pricings from an in-phase start, cycles per pricing per slice")
    for (lanes, gap), figure in steady.items():
        print("LANES %d, next trial %d cycles after the root: %.1f" % (lanes, gap, figure))
    for gap in (48, 62):
        split = idle_breakdown(gap)
        print("LANES 4, F %d, idle edges per pricing: %s" % (
            gap, ", ".join("%.1f %s" % (value, name) for name, value in split.items())))


if __name__ == "__main__":
    main()

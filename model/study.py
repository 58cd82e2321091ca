from . import reference
from .lattice import root, setup
from .quote import Config, Quote, constants
from .schedule import pricing_time, sustained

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

    single, steady = schedule_figures()
    print()
    print("Pricing time with the other slot idle (LANES 4)")
    for steps, cycles in single.items():
        print("%5d steps %7d cycles" % (steps, cycles))
    print()
    print("Sustained 127-step pricings from an in-phase start, cycles per pricing per slice")
    for (lanes, gap), figure in steady.items():
        print("LANES %d, next trial %d cycles after the root: %.1f" % (lanes, gap, figure))


if __name__ == "__main__":
    main()

import math
import random
import subprocess
import sys
from pathlib import Path

import pytest

from model import reference
from model.arith import MASK32, ONE, exp2, fixed, isqrt, mulnorm, norm
from model.lattice import SATURATED, Trial, factors, levels, root, setup, terminal_spots
from model.quote import Config, Quote, constants
from model.schedule import DEPTH, ROOT_DELAY, SEED, group_count, pricing_time, simulate, sustained
from model.search import (CONVERGED, LIMIT_MIN, MAX_ITERATIONS, MAXITER, OUTSIDE, RANGE, Result, changed_limit,
                          solve, trajectory)
from model.study import ACCURACY_LIMIT, accuracy_case
from model import limit_vectors, vectors, zero_price_vectors
from model.vectors import HEADER, make_quote

CASES = Path(__file__).parent / "cases"
ROOT = Path(__file__).resolve().parents[1]


def q16(x):
    return round(x * 65536)


def q24(x):
    return round(x * (1 << 24))


def q28(x):
    return round(x * (1 << 28))


# ARITHMETIC
def exp2_value(t):
    m, e = exp2(t)
    assert 1 << 31 <= m < 1 << 32
    return m, e


def test_exp2_exact_powers():
    for k in (-40, -1, 0, 1, 7, 100):
        assert exp2(k << 24) == (1 << 31, k)


def test_exp2_against_math():
    rng = random.Random(7)
    fractions = [rng.randrange(1 << 24) for _ in range(20000)]
    fractions += [(i << 20) + offset for i in range(16) for offset in (0, 1, (1 << 20) - 1)]
    worst = 0.0
    for f in fractions:
        t = (rng.randrange(-300, 300) << 24) + f
        m, e = exp2_value(t)
        assert e == t >> 24
        exact = 2.0 ** (f / (1 << 24)) * (1 << 31)
        worst = max(worst, abs(m / exact - 1.0))
    assert worst < 3.0e-9


def test_exp2_rejects_wide_argument():
    with pytest.raises(ValueError):
        exp2(1 << 35)


def test_fixed_and_norm():
    assert fixed((1 << 31, 0), 29) == 1 << 29
    assert fixed((1 << 31, 5), 30) == MASK32
    assert fixed((3 << 30, -3), 24) == (3 << 30) >> 10
    assert norm(1 << 29, 29) == (1 << 31, 0)
    assert norm(3, 0) == (3 << 30, 1)
    assert norm((1 << 40) + (1 << 39), 24) == (3 << 30, 16)


def test_mulnorm_both_ranges():
    assert mulnorm((1 << 31, 2), (1 << 31, -5)) == (1 << 31, -3)
    m, e = mulnorm((MASK32, 0), (MASK32, 0))
    assert e == 1 and m == (MASK32 * MASK32) >> 32
    m, e = mulnorm((3 << 30, 0), (3 << 30, 0))
    assert (m, e) == ((9 << 60) >> 32, 1)


def test_isqrt():
    rng = random.Random(3)
    for _ in range(2000):
        k = rng.randrange(1, 1 << 40)
        assert isqrt(k * k) == k
        assert isqrt(k * k - 1) == k - 1
        assert isqrt(k * k + 2 * k) == k
    assert isqrt(1 << 60) == 1 << 30


# QUOTE AND TRIAL WORDS
def test_quote_word_fields():
    quote = Quote(spot=0x11111111, strike=0x22222222, expiry=0x33333333, rate=-2,
                  market=0x44444444, steps=0x1FF, put=1, tag=0xDEADBEEF)
    word = quote.word()
    assert word & MASK32 == 0x11111111
    assert (word >> 96) & MASK32 == 0xFFFFFFFE
    assert (word >> 160) & 0x3FF == 0x3FF
    assert (word >> 192) & MASK32 == 0xDEADBEEF
    assert Quote.from_word(word | (1 << 180) | (1 << 250)) == quote


def test_trial_word_fields():
    trial = Trial(pu=0x123456, pd=0x800001, u=0x40000000, d=0x1FFFFFFF, seed_m=0x80000001,
                  seed_e=-1475, steps=511, put=1)
    word = trial.word()
    assert word >> 166 == 0
    assert (word >> 144) & 0xFFF == (-1475) & 0xFFF
    assert Trial.from_word(word) == trial


def test_result_word_fields():
    result = Result(tag=0xCAFEF00D, volatility=0x0ABCDEF0, price=0x12345678, iterations=12,
                    status=OUTSIDE, floored=1)
    word = result.word()
    assert word == (0xCAFEF00D | 0x0ABCDEF0 << 32 | 0x12345678 << 64 | 12 << 96 | 2 << 100 | 1 << 102)


# BOUNDS
GOOD = dict(spot=q16(100), strike=q16(100), expiry=1 << 24, rate=q24(0.05), market=q16(10), steps=31, put=0, tag=1)


def bounded(**fields):
    values = dict(GOOD)
    values.update(fields)
    return constants(Quote(**values), Config())


def test_bounds_accept_their_limits():
    assert bounded() is not None
    assert bounded(spot=q16(10), strike=q16(160)) is not None
    assert bounded(spot=q16(160), strike=q16(10), market=q16(160)) is not None
    assert bounded(expiry=45965) is not None
    assert bounded(expiry=8 << 24, steps=15) is not None
    assert bounded(rate=1 << 22) is not None
    assert bounded(rate=-(1 << 22), expiry=2 << 24, steps=2) is not None
    assert bounded(steps=1, rate=q24(0.01)) is not None


@pytest.mark.parametrize("fields", [
    dict(steps=0),
    dict(spot=0),
    dict(strike=0),
    dict(spot=q16(10), strike=q16(160) + 1),
    dict(spot=q16(160) + 1, strike=q16(10)),
    dict(market=q16(1600) + 1),
    dict(expiry=45964),
    dict(expiry=(8 << 24) + 1, steps=63),
    dict(rate=(1 << 22) + 1),
    dict(rate=-(1 << 22) - 1),
    dict(steps=1, expiry=2 << 24, rate=q24(0.2)),
    dict(steps=1, expiry=(1 << 24) + 1),
])
def test_bounds_reject(fields):
    assert bounded(**fields) is None
    result = solve(Quote(**{**GOOD, **fields}), Config())
    assert (result.status, result.iterations, result.volatility, result.price) == (RANGE, 0, 0, 0)


def test_bracket_bounds_need_their_own_configuration():
    narrow = Config(sigma_lo=0x100, sigma_hi=q28(0.25))
    exact = Quote(**{**GOOD, "steps": 1, "rate": 0})
    assert constants(exact, narrow) is not None
    assert constants(Quote(**{**GOOD, "steps": 1, "rate": 0}), Config(sigma_lo=0xFF, sigma_hi=q28(0.25))) is None
    assert constants(Quote(**{**GOOD, "steps": 1, "rate": 1 << 22}), narrow) is None


# QUOTE CONSTANTS AND SET-UP
def test_constants_against_floats():
    c = bounded(rate=q24(0.05), steps=4)
    assert c.sqrt_dt == 1 << 29
    assert abs(c.a / (1 << 30) - math.exp(0.05 / 4)) < 1e-7
    assert abs(c.disc / (1 << 30) - math.exp(-0.05 / 4)) < 1e-7
    assert c.s0k == ONE and c.mk == ONE // 10
    assert abs(c.lo / (1 << 28) - max(0.01, 1.05 * 0.05 * 0.5)) < 1e-8
    assert c.floored == 1


def test_setup_against_floats():
    c = bounded(steps=31, expiry=q24(0.75), rate=q24(0.03))
    sigma = q28(0.4)
    trial = setup(c, sigma)
    dt = (c.sqrt_dt / (1 << 30)) ** 2
    u = math.exp(0.4 * math.sqrt(dt))
    p = (math.exp(0.03 * dt) - 1 / u) / (u - 1 / u)
    assert abs(trial.u / (1 << 29) - u) < 1e-7
    assert abs(trial.d / (1 << 29) - 1 / u) < 1e-7
    assert abs(trial.pu / (1 << 23) - p * math.exp(-0.03 * dt)) < 1e-6
    assert abs(trial.pd / (1 << 23) - (1 - p) * math.exp(-0.03 * dt)) < 1e-6
    t_x = factors(c, sigma)[0]
    seed = trial.seed_m * 2.0 ** (trial.seed_e - 31)
    assert abs(seed / 2.0 ** (-31 * t_x / (1 << 24)) - 1.0) < 1e-8
    assert abs(seed / u ** -31 - 1.0) < 31 * 2.0 ** -24


# REVIEW CASES
def probability(steps, expiry, rate, sigma=None):
    c = constants(make_quote(100.0, 100.0, expiry, rate, 1.0, steps, 1, 0), Config())
    return c, factors(c, c.lo if sigma is None else sigma)[3]


@pytest.mark.parametrize("steps, expiry", [(31, 2.0), (1, 1.0)])
def test_r5_floor_keeps_p_inside(steps, expiry):
    c, p = probability(steps, expiry, 0.05)
    assert c.floored == 1 and c.lo > Config().sigma_lo
    assert 0 < p < (1 << 24) - 1
    _, unfloored = probability(steps, expiry, 0.05, Config().sigma_lo)
    assert unfloored == (1 << 24) - 1


def test_r4_spots_do_not_underflow():
    c = constants(make_quote(100.0, 100.0, 1.0, 0.05, 1.0, 511, 0, 0), Config())
    trial = setup(c, q28(1.0))
    spots = terminal_spots(trial)
    assert sum(1 for s in spots if 0 < s < SATURATED) > 250
    root_spot = int(levels(trial)[-1][1][0])
    assert abs(root_spot / c.s0k - 1.0) < 1e-4
    trial = setup(c, q28(0.7))
    root_spot = int(levels(trial)[-1][1][0])
    assert abs(root_spot / c.s0k - 1.0) < 1e-4


def test_r4_price_close_to_double():
    for put in (0, 1):
        model, double = accuracy_case(511, 1.0, put, 1.0)
        assert abs(model - double) <= ACCURACY_LIMIT


def test_negative_rate_pd_above_one():
    quote = make_quote(100.0, 100.0, 1.0, -0.05, 3.0, 1, 1, 9)
    c = constants(quote, Config())
    trial = setup(c, c.lo)
    assert 1 << 23 < trial.pd < 1 << 24
    assert abs(trial.pd / (1 << 23) - 1.0275) < 1e-3
    result = solve(quote, Config())
    assert result.status == OUTSIDE and result.iterations == 2
    assert result.volatility == c.lo


def test_floored_trial_is_the_reported_volatility():
    config = Config()
    quote = make_quote(100.0, 100.0, 1.0, 0.10, 0.0, 1, 0, 5)
    c = constants(quote, config)
    assert c.floored == 1 and abs(c.lo / (1 << 28) - 0.105) < 1e-6
    price = root(setup(c, c.lo))
    quote = Quote(**{**quote.__dict__, "market": (price * quote.strike) >> 24})
    result = solve(quote, config)
    assert result.status == CONVERGED and result.iterations == 1
    assert result.volatility == c.lo == result.trials[0][0]
    assert result.price == (price * quote.strike) >> 24
    assert result.floored == 1
    below = solve(make_quote(100.0, 100.0, 1.0, 0.10, 0.1, 1, 1, 6), config)
    assert below.status == OUTSIDE and below.volatility == below.trials[0][0] == c.lo


# ACCURACY
ACCURACY_CASES = [
    (steps, sigma, put, ratio)
    for steps, sigma in ((511, 0.7), (511, 1.0), (127, 0.3), (31, 2.0))
    for put in (0, 1)
    for ratio in (0.8, 1.0, 1.2)
]
@pytest.mark.parametrize("steps, sigma, put, ratio", ACCURACY_CASES)
def test_accuracy_against_double(steps, sigma, put, ratio):
    model, double = accuracy_case(steps, sigma, put, ratio)
    assert abs(model - double) <= ACCURACY_LIMIT


def test_double_lattice_against_black_scholes():
    # an American call without dividends is worth the European call
    s, t, r, sigma = 1.0, 1.0, 0.05, 0.3
    d1 = (math.log(s) + (r + sigma * sigma / 2) * t) / (sigma * math.sqrt(t))
    d2 = d1 - sigma * math.sqrt(t)
    cdf = lambda x: 0.5 * (1 + math.erf(x / math.sqrt(2)))
    call = s * cdf(d1) - math.exp(-r * t) * cdf(d2)
    assert abs(reference.price(s, t, r, sigma, 511, 0) - call) < 2e-4


# SEARCH
def test_search_recovers_the_volatility():
    for put, sigma in ((0, 0.35), (1, 0.6)):
        market = reference.price(1.05, 0.5, 0.03, sigma, 63, put) * 100.0
        result = solve(make_quote(105.0, 100.0, 0.5, 0.03, market, 63, put, 3), Config())
        assert result.status == CONVERGED and 3 <= result.iterations <= 12
        assert abs(result.volatility / (1 << 28) - sigma) < 2e-3


def test_search_outside_reports_the_nearer_end():
    low = solve(make_quote(100.0, 100.0, 1.0, 0.05, 0.5, 15, 0, 1), Config())
    high = solve(make_quote(100.0, 100.0, 1.0, 0.05, 95.0, 15, 0, 2), Config())
    assert (low.status, low.iterations, low.volatility) == (OUTSIDE, 2, low.trials[0][0])
    assert (high.status, high.iterations, high.volatility) == (OUTSIDE, 2, Config().sigma_hi)


def test_equal_prices_force_bisection():
    result = solve(make_quote(30.0, 100.0, 0.5, 0.05, 71.0, 7, 1, 4), Config())
    assert result.equal_prices >= 1
    assert result.status == CONVERGED


def test_tolerance_zero_stops_at_twelve():
    market = reference.price(1.111, 1.215, 0.03, 0.55, 31, 0) * 100.0
    result = solve(make_quote(111.1, 100.0, 1.215, 0.03, market, 31, 0, 8), Config(tolerance=0))
    assert result.status == MAXITER and result.iterations == 12 == len(result.trials)
    assert result.volatility == result.trials[-1][0]


# ITERATION LIMIT
def unconverged_quote(tag=9):
    market = reference.price(1.111, 1.215, 0.03, 0.55, 31, 0) * 100.0
    return make_quote(111.1, 100.0, 1.215, 0.03, market, 31, 0, tag), Config(tolerance=0)


def test_default_limit_is_twelve():
    quote, config = unconverged_quote()
    assert solve(quote, config) == solve(quote, config, limit=12)
    for name in ("limits", "maxiter", "random"):
        config = Config(*read_words("top_%s_config.mem" % name))
        for word in read_words("top_%s_quotes.mem" % name)[:8]:
            quote = Quote.from_word(word)
            assert solve(quote, config, limit=MAX_ITERATIONS).word() == solve(quote, config).word()


@pytest.mark.parametrize("limit", range(LIMIT_MIN, MAX_ITERATIONS + 1))
def test_limit_stops_an_unconverged_quote(limit):
    quote, config = unconverged_quote()
    full = solve(quote, config)
    result = solve(quote, config, limit=limit)
    assert (result.status, result.iterations) == (MAXITER, limit)
    assert result.trials == full.trials[:limit]
    assert result.volatility == full.trials[limit - 1][0]
    assert result.floored == full.floored


def test_convergence_is_tested_before_the_limit():
    market = reference.price(1.05, 0.5, 0.03, 0.35, 63, 0) * 100.0
    quote = make_quote(105.0, 100.0, 0.5, 0.03, market, 63, 0, 3)
    natural = solve(quote, Config())
    assert natural.status == CONVERGED and natural.iterations >= 4
    at_limit = solve(quote, Config(), limit=natural.iterations)
    assert at_limit.word() == natural.word()
    below = solve(quote, Config(), limit=natural.iterations - 1)
    assert (below.status, below.iterations) == (MAXITER, natural.iterations - 1)


def test_lowest_limit_keeps_the_outside_decision():
    for market in (0.5, 95.0):
        quote = make_quote(100.0, 100.0, 1.0, 0.05, market, 15, 0, 1)
        result = solve(quote, Config(), limit=LIMIT_MIN)
        assert result.word() == solve(quote, Config()).word()
        assert (result.status, result.iterations) == (OUTSIDE, 2)


@pytest.mark.parametrize("limit", [0, 1, 2, 13, 15])
def test_limit_outside_the_register_range_is_refused(limit):
    quote, config = unconverged_quote()
    with pytest.raises(ValueError):
        solve(quote, config, limit=limit)


def test_lowered_limit_stops_at_the_next_test():
    quote, config = unconverged_quote()
    full = solve(quote, config)
    results = trajectory(quote, config, 12, 5)
    assert len(results) == MAX_ITERATIONS + 1
    for after, result in enumerate(results):
        stop = min(max(5, after + 1), MAX_ITERATIONS)
        assert (result.status, result.iterations) == (MAXITER, stop)
        assert result.volatility == full.trials[stop - 1][0]
        assert result.word() == solve(quote, config, limit=changed_limit(12, 5, after)).word()


def test_raised_limit_runs_on_to_the_new_one():
    quote, config = unconverged_quote()
    results = trajectory(quote, config, 5, 9)
    assert [result.iterations for result in results] == [9] * 5 + [5] * 8
    assert results[0].word() == solve(quote, config, limit=9).word()
    assert results[-1].word() == solve(quote, config, limit=5).word()


def test_changed_limit_never_passes_twelve():
    quote, config = unconverged_quote()
    for old in range(LIMIT_MIN, MAX_ITERATIONS + 1):
        for new in range(LIMIT_MIN, MAX_ITERATIONS + 1):
            for result in trajectory(quote, config, old, new):
                assert min(old, new) <= result.iterations <= MAX_ITERATIONS
                assert result.iterations == len(result.trials)


# SCHEDULE
def closed_form_time(steps, lanes=4):
    return SEED + sum(group_count(n + 1, lanes) + DEPTH - 1 for n in range(1, steps + 1)) + ROOT_DELAY


def test_schedule_numbers():
    assert (SEED, DEPTH, ROOT_DELAY) == (40, 7, 8)


@pytest.mark.parametrize("lanes", [4, 2])
def test_single_slot_pricing_time(lanes):
    for steps in list(range(1, 41)) + [127, 511]:
        assert pricing_time(steps, lanes) == closed_form_time(steps, lanes)
    if lanes == 4:
        assert pricing_time(127) == 2921


def check_trace(records, machine, lanes=4):
    """Independent check of the issue trace against the schedule rules."""
    issues = {edge: (slot, level, group) for edge, slot, level, group in machine.issues}
    assert len(issues) == len(machine.issues)
    by_slot = {0: [], 1: []}
    for edge, slot, level, group in machine.issues:
        by_slot[slot].append((edge, level, group))
    for pricing in records:
        mine = [item for item in by_slot[pricing.slot] if pricing.edge <= item[0] <= pricing.root_edge]
        expected = [(n, g) for n in range(pricing.steps, -1, -1) for g in range(group_count(n + 1, lanes))]
        assert [(n, g) for _, n, g in mine] == expected
        assert mine[0][0] >= pricing.edge + SEED
        assert mine[-1][0] + ROOT_DELAY == pricing.root_edge
        for (edge, n, g), (next_edge, next_n, next_g) in zip(mine, mine[1:]):
            if next_n != n:
                assert next_edge >= edge + DEPTH
        # Between issues of this pricing, an edge with nothing issued must have been a wait.
        for (edge, n, g), (next_edge, next_n, next_g) in zip(mine, mine[1:]):
            earliest = edge + (DEPTH if next_n != n else 1)
            for idle in range(earliest, next_edge):
                assert idle in issues, "slot %d could issue at %d" % (pricing.slot, idle)
                other_slot, other_level, _ = issues[idle]
                assert other_slot != pricing.slot
                assert (other_level, other_slot) < (next_n, pricing.slot)


@pytest.mark.parametrize("name", ["pair", "sustained", "long", "random"])
def test_schedule_rules_on_the_slice_sets(name):
    records = read_slice("slice_%s.mem" % name)
    items = [(p["edge"], p["slot"], p["trial"].steps, p["trial"]) for p in records]
    done, machine = simulate(items)
    check_trace(done, machine)


def test_pair_set_reaches_the_r3_case():
    records = read_slice("slice_pair.mem")
    items = [(p["edge"], p["slot"], p["trial"].steps, p["trial"]) for p in records]
    _, machine = simulate(items)
    issues = {edge: slot for edge, slot, _, _ in machine.issues}
    after = {"other": 0, "idle": 0}
    for edge, slot, level, group in machine.issues:
        if (level + 1) % 4 == 0 and group == (level + 1) // 4 - 1 and level > 0:
            following = issues.get(edge + 1)
            if following is None:
                after["idle"] += 1
            elif following != slot:
                after["other"] += 1
    assert after["other"] >= 100 and after["idle"] >= 100


def test_priority_goes_to_the_lower_level():
    done, machine = simulate([(0, 0, 127), (1500, 1, 31)])
    issues = {edge: (slot, level) for edge, slot, level, _ in machine.issues}
    long_run, short_run = done
    # Once both are past their seeds the short pricing has the lower level and must not wait for the long one.
    short_issues = [edge for edge, (slot, _) in issues.items() if slot == 1]
    assert short_run.root_edge - short_run.edge == closed_form_time(31)
    assert short_issues[0] == 1500 + SEED
    assert long_run.root_edge - long_run.edge > closed_form_time(127)


def test_busy_slot_is_refused():
    with pytest.raises(ValueError):
        simulate([(0, 0, 3), (50, 0, 3)])
    with pytest.raises(ValueError):
        simulate([(20, 0, 3), (20, 1, 3)])
    done, _ = simulate([(0, 0, 3)])
    simulate([(0, 0, 3), (done[0].root_edge + 1, 0, 3)])


def test_sustained_figure_meets_the_target():
    for gap in (48, 62):
        records, figure = sustained(gap)
        assert figure <= 2200
        for slot in (0, 1):
            roots = [p.root_edge for p in records if p.slot == slot]
            assert len(roots) == 24


def random_trials(rng, count, steps_choices):
    trials = []
    for _ in range(count):
        steps = rng.choice(steps_choices)
        c = constants(make_quote(100.0 * rng.uniform(0.7, 1.4), 100.0, rng.uniform(0.1, 2.0),
                                 rng.uniform(-0.05, 0.1), 1.0, steps, rng.randrange(2), 0), Config())
        trials.append(setup(c, rng.randrange(c.lo, c.hi)))
    return trials


@pytest.mark.parametrize("lanes", [4, 2])
def test_r3_group_order_matches_level_order(lanes):
    rng = random.Random(11)
    short, long_a, long_b = random_trials(rng, 1, [31])[0], *random_trials(rng, 2, [127])
    alone = [(16, 0, 31, short)]
    busy = [(16, 1, 127, long_a), (300, 0, 31, short), (1200, 0, 11, random_trials(rng, 1, [11])[0]),
            (2000, 0, 127, long_b)]
    for items in (alone, busy):
        done, _ = simulate(items, lanes=lanes, data=True)
        assert [p.root_value for p in done] == [root(p.trial) for p in done]
        faulty, _ = simulate(items, lanes=lanes, data=True, reread=False)
        assert any(p.root_value != root(p.trial) for p in faulty)


# VECTOR FILES
def read_words(name, header=HEADER):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0] == header
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def read_slice(name):
    records = []
    for word in read_words(name):
        assert (word >> 193) & 0x7F == 0 and word >> 296 == 0
        records.append(dict(
            trial=Trial.from_word(word & ((1 << 192) - 1)),
            slot=(word >> 192) & 1,
            edge=(word >> 200) & MASK32,
            value=(word >> 232) & MASK32,
            root_edge=(word >> 264) & MASK32,
        ))
    return records


@pytest.mark.parametrize("name", ["single", "pair", "sustained", "long", "random"])
def test_slice_vectors_agree_with_the_model(name):
    records = read_slice("slice_%s.mem" % name)
    assert records[0]["edge"] >= 16
    items = [(r["edge"], r["slot"], r["trial"].steps, r["trial"]) for r in records]
    done, _ = simulate(items)
    assert [p.root_edge for p in done] == [r["root_edge"] for r in records]
    assert [root(r["trial"]) for r in records] == [r["value"] for r in records]
    assert max(r["root_edge"] for r in records) < 100_000


@pytest.mark.parametrize("name", ["workload", "limits", "maxiter", "bounds", "random"])
def test_top_vectors_agree_with_the_model(name):
    config = Config(*read_words("top_%s_config.mem" % name))
    quotes = read_words("top_%s_quotes.mem" % name)
    results = read_words("top_%s_results.mem" % name)
    assert len(quotes) == len(results) > 0
    for quote, expected in zip(quotes, results):
        assert solve(Quote.from_word(quote), config).word() == expected


def test_top_sets_cover_every_status():
    seen = set()
    for name in ("workload", "limits", "maxiter", "bounds", "random"):
        seen |= {(word >> 100) & 3 for word in read_words("top_%s_results.mem" % name)}
    assert seen == {CONVERGED, MAXITER, OUTSIDE, RANGE}


@pytest.mark.parametrize("name", sorted(limit_vectors.SETS))
def test_limit_vectors_regenerate_unchanged(name, tmp_path):
    limit_vectors.write_sets(tmp_path, {name})
    for part in ("quotes", "results", "config"):
        file = "top_%s_%s.mem" % (name, part)
        assert (tmp_path / file).read_text() == (CASES / file).read_text()


def test_limit_rows_follow_the_rule():
    for name in ("lowered", "raised", "reverted"):
        lines = (CASES / ("top_%s_config.mem" % name)).read_text().splitlines()
        words = [int(line, 16) for line in lines if not line.startswith("//")]
        config, old, new = Config(*words[:3]), words[3], words[4]
        quotes = [int(line, 16) for line in (CASES / ("top_%s_quotes.mem" % name)).read_text().splitlines()
                  if not line.startswith("//")]
        rows = [int(line, 16) for line in (CASES / ("top_%s_results.mem" % name)).read_text().splitlines()
                if not line.startswith("//")]
        assert len(rows) == len(quotes) * (MAX_ITERATIONS + 1)
        for index, word in enumerate(quotes):
            row = rows[index * (MAX_ITERATIONS + 1):(index + 1) * (MAX_ITERATIONS + 1)]
            counts = [(result >> 96) & 0xF for result in row]
            for after, count in enumerate(counts):
                if new < old:
                    assert count == min(max(new, after + 1), old)
                else:
                    assert count == (new if after < old else old)
            assert all((result >> 100) & 3 == MAXITER for result in row)
            assert row[0] == solve(Quote.from_word(word), config, limit=new).word()


# REGENERATED FILES OF REVISIONS 1 AND 2
def same_files(folder, names):
    assert names
    for name in names:
        assert (folder / name).read_bytes() == (CASES / name).read_bytes(), name


@pytest.mark.parametrize("name", sorted(vectors.SLICE_SETS))
def test_slice_vectors_regenerate_unchanged(name, tmp_path):
    vectors.write_slice_sets(tmp_path, {name})
    same_files(tmp_path, ["slice_%s.mem" % name])


@pytest.mark.parametrize("name", sorted(vectors.TOP_SETS))
def test_top_vectors_regenerate_unchanged(name, tmp_path):
    vectors.write_top_sets(tmp_path, {name})
    same_files(tmp_path, ["top_%s_%s.mem" % (name, part) for part in ("quotes", "results", "config")])


def test_unit_vectors_regenerate_unchanged(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "units" / "gen_vectors.py"), "--out", str(tmp_path)],
                   check=True)
    same_files(tmp_path, ["units_%s.mem" % unit for unit in ("exp2", "divider", "setup", "constants", "secant")])


def test_limit_unit_vectors_regenerate_unchanged(tmp_path):
    subprocess.run([sys.executable, str(CASES / "units_limit_secant.py"), "--out",
                    str(tmp_path / "units_limit_secant.mem")], check=True, capture_output=True)
    same_files(tmp_path, ["units_limit_secant.mem"])


# ZERO PRICE BOUND OF REVISION 3
def test_zero_price_is_out_of_bounds_only_in_revision_3():
    quote = Quote(**{**GOOD, "market": 0})
    for revision in (1, 2):
        assert constants(quote, Config(), revision) is not None
        result = solve(quote, Config(), revision=revision)
        assert result.status != RANGE and result.iterations >= 1
    assert constants(quote, Config(), 3) is None
    result = solve(quote, Config(), revision=3)
    assert (result.status, result.iterations, result.volatility, result.price, result.floored) == (RANGE, 0, 0, 0, 0)
    assert result.word() == quote.tag | RANGE << 100


def test_zero_price_clears_the_floored_bit():
    quote = make_quote(100.0, 100.0, 1.0, 0.10, 0.0, 1, 0, 7)
    assert solve(quote, Config(), revision=2).floored == 1
    assert solve(quote, Config(), revision=3).floored == 0


@pytest.mark.parametrize("strike", [q16(1), q16(100), q16(300)])
def test_smallest_price_is_priced_alike(strike):
    quote = Quote(**{**GOOD, "spot": strike, "strike": strike, "market": 1})
    assert constants(quote, Config(), 3) == constants(quote, Config(), 2) is not None
    words = {solve(quote, Config(), revision=revision).word() for revision in (1, 2, 3)}
    assert len(words) == 1
    assert solve(quote, Config(), revision=3).iterations >= 1


@pytest.mark.parametrize("revision", [0, 4, "3"])
def test_unknown_revision_is_refused(revision):
    with pytest.raises(ValueError):
        constants(Quote(**GOOD), Config(), revision)


def test_random_set_zero_prices():
    config = Config(*read_words("top_random_config.mem"))
    quotes = [Quote.from_word(word) for word in read_words("top_random_quotes.mem")]
    assert [quote.tag for quote in quotes if quote.market == 0] == [0x52000009, 0x52000019]
    for quote in quotes:
        if quote.market == 0:
            before = solve(quote, config, revision=2)
            assert (before.status, before.iterations, quote.put) == (CONVERGED, 1, 1)
            assert solve(quote, config, revision=3).status == RANGE


def cached_pricer():
    prices = {}

    def pricer(trial):
        if trial not in prices:
            prices[trial] = root(trial)
        return prices[trial]

    return pricer


def data_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def committed_sets():
    """Every committed top set, its configuration and its quotes."""
    for path in sorted(CASES.glob("top_*_quotes.mem")):
        name = path.name[len("top_"):-len("_quotes.mem")]
        config = Config(*data_words(CASES / ("top_%s_config.mem" % name))[:3])
        yield name, config, [Quote.from_word(word) for word in data_words(path)]


def test_positive_prices_keep_revision_2_results_at_every_limit():
    checked = 0
    for name, config, quotes in committed_sets():
        for quote in quotes:
            if quote.market == 0:
                continue
            pricer = cached_pricer()
            for limit in range(LIMIT_MIN, MAX_ITERATIONS + 1):
                before = solve(quote, config, pricer, limit, revision=2)
                assert solve(quote, config, pricer, limit, revision=3).word() == before.word(), (name, limit)
                checked += 1
    assert checked >= 10 * 150


# VECTOR FILES OF REVISION 3
REVISION_3_FILES = (["top_%s_rev3_results.mem" % name for name in zero_price_vectors.CHANGED_SETS]
                    + ["top_zero_price_%s.mem" % part for part in ("quotes", "results", "config")]
                    + ["units_constants_rev3.mem"])


def test_revision_3_vectors_regenerate_unchanged(tmp_path):
    for name in zero_price_vectors.CHANGED_SETS:
        zero_price_vectors.write_changed_set(tmp_path, name)
    zero_price_vectors.write_zero_price_set(tmp_path)
    zero_price_vectors.write_constants_units(tmp_path, CASES)
    assert sorted(path.name for path in tmp_path.iterdir()) == sorted(REVISION_3_FILES)
    same_files(tmp_path, REVISION_3_FILES)


def test_every_set_with_a_zero_price_has_revision_3_results():
    holding = {name for name, _, quotes in committed_sets()
               if name != "zero_price" and any(quote.market == 0 for quote in quotes)}
    assert holding == set(zero_price_vectors.CHANGED_SETS)
    for name in holding:
        assert (CASES / ("top_%s_rev3_results.mem" % name)).exists()
    old_units = read_unit_vectors("units_constants.mem")
    assert not any(Quote.from_word(word >> 364).market == 0 for word in old_units)


def summary_pricings(lines):
    noted = [line for line in lines if line.startswith("// PRICINGS ")]
    assert len(noted) == 1
    return int(noted[0].split()[2])


@pytest.mark.parametrize("name, quotes_file", [
    ("top_random_rev3_results.mem", "top_random_quotes.mem"),
    ("top_zero_price_results.mem", "top_zero_price_quotes.mem"),
])
def test_revision_3_results_agree_with_the_model(name, quotes_file):
    stem = quotes_file[:-len("_quotes.mem")]
    header = zero_price_vectors.HEADER
    config_header = header if stem == "top_zero_price" else HEADER
    config = Config(*read_words(stem + "_config.mem", config_header))
    quotes = read_words(quotes_file, config_header)
    results = read_words(name, header)
    assert len(quotes) == len(results) > 0
    for quote, expected in zip(quotes, results):
        assert solve(Quote.from_word(quote), config, revision=3).word() == expected
    assert summary_pricings((CASES / name).read_text().splitlines()) == sum((word >> 96) & 0xF for word in results)


def test_random_set_changes_only_at_zero_prices():
    old = read_words("top_random_results.mem")
    new = read_words("top_random_rev3_results.mem", zero_price_vectors.HEADER)
    changed = [(a & MASK32, b) for a, b in zip(old, new) if a != b]
    assert [tag for tag, _ in changed] == [0x52000009, 0x52000019]
    assert all(word == tag | RANGE << 100 for tag, word in changed)
    pricings = sum((word >> 96) & 0xF for word in new)
    assert pricings == sum((word >> 96) & 0xF for word in old) - 2


def test_zero_price_set_mixes_zero_prices_into_priced_traffic():
    header = zero_price_vectors.HEADER
    assert Config(*read_words("top_zero_price_config.mem", header)) == Config()
    quotes = [Quote.from_word(word) for word in read_words("top_zero_price_quotes.mem", header)]
    results = read_words("top_zero_price_results.mem", header)
    zeros = [quote for quote in quotes if quote.market == 0]
    assert sum(quote.put for quote in zeros) >= 4 and sum(1 - quote.put for quote in zeros) >= 4
    before = [solve(quote, Config(), revision=2) for quote in zeros]
    assert all(constants(quote, Config(), 2) is not None for quote in zeros)
    assert any(result.status == CONVERGED for result in before)
    assert any(result.status != CONVERGED for result in before)
    ones = [quote for quote in quotes if quote.market == 1]
    assert len(ones) >= 2
    assert all(solve(quote, Config(), revision=3).status != RANGE for quote in ones)
    statuses = [(word >> 100) & 3 for word in results]
    assert statuses.count(RANGE) == len(zeros) + 1
    assert sum(status != RANGE for status in statuses) >= 20
    assert quotes[0].market == 0 and len(quotes) <= 48
    assert max(quote.steps for quote in quotes) <= 31


def read_unit_vectors(name):
    words = data_words(CASES / name)
    assert words[0] == len(words) - 1
    return words[1:]


def test_constants_unit_vectors_of_revision_3():
    old = read_unit_vectors("units_constants.mem")
    new = read_unit_vectors("units_constants_rev3.mem")
    assert new[:len(old)] == old
    added = new[len(old):]
    seen = {"zero in range before": 0, "one": 0, "one with M/K zero": 0}
    for word in added:
        quote = Quote.from_word(word >> 364)
        config = Config(sigma_lo=(word >> 332) & MASK32, sigma_hi=(word >> 300) & MASK32)
        assert zero_price_vectors.constants_word(quote, config, 3) == word
        in_range = (word >> 299) & 1
        if quote.market == 0:
            assert in_range == 0
            seen["zero in range before"] += constants(quote, config, 2) is not None
        else:
            assert quote.market == 1 and in_range == 1
            assert zero_price_vectors.constants_word(quote, config, 2) == word
            seen["one"] += 1
            seen["one with M/K zero"] += (word >> 256) & MASK32 == 0
    assert min(seen.values()) >= 5

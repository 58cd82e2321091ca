import math

import numpy as np


def price(spot_ratio, expiry, rate, sigma, steps, put):
    """American CRR lattice in double precision, normalized to strike."""
    dt = expiry / steps
    u = math.exp(sigma * math.sqrt(dt))
    d = 1.0 / u
    growth = math.exp(rate * dt)
    disc = 1.0 / growth
    p = (growth - d) / (u - d)
    pu = p * disc
    pd = (1.0 - p) * disc

    j = np.arange(steps + 1, dtype=np.float64)
    s = spot_ratio * u ** (2.0 * j - steps)
    v = np.maximum(1.0 - s, 0.0) if put else np.maximum(s - 1.0, 0.0)
    for n in range(steps - 1, -1, -1):
        j = np.arange(n + 1, dtype=np.float64)
        s = spot_ratio * u ** (2.0 * j - n)
        exercise = np.maximum(1.0 - s, 0.0) if put else np.maximum(s - 1.0, 0.0)
        v = np.maximum(pu * v[1 : n + 2] + pd * v[: n + 1], exercise)
    return float(v[0])

from dataclasses import dataclass

from .lattice import exercise, node, spot, terminal_chain

SEED = 40           # trial_valid to the first terminal-level issue
DEPTH = 7           # last group of a level to the first group of the next (P)
ROOT_DELAY = 8      # level-0 issue to root_valid


def group_count(nodes, lanes):
    return -(-nodes // lanes)


@dataclass
class Pricing:
    edge: int           # T0, the edge at which trial_valid is sampled
    slot: int
    steps: int
    trial: object = None
    level: int = 0
    group: int = 0
    ready: int = 0
    last_issue: int = -1
    root_edge: int = -1
    root_value: int = -1
    chain: list = None


class Slice:
    """Issue schedule of one lattice slice, optionally with its node banks and lane values."""

    def __init__(self, lanes=4, data=False, reread=True):
        if lanes not in (2, 4):
            raise ValueError("LANES must be 2 or 4")
        self.lanes = lanes
        self.depth = 512 // lanes
        self.data = data
        self.reread = reread
        self.active = [None, None]
        self.idle_from = [0, 0]
        self.issues = []
        self.deferred = None
        self.read_register = None
        if data:
            self.values = {}
            self.spots = {}

    # TRIAL INPUT
    def start(self, pricing):
        slot = pricing.slot
        if self.active[slot] is not None or pricing.edge < self.idle_from[slot]:
            raise ValueError("trial for a busy slot %d at edge %d" % (slot, pricing.edge))
        pricing.level = pricing.steps
        pricing.group = 0
        pricing.ready = pricing.edge + SEED
        if self.data:
            pricing.chain = terminal_chain(pricing.trial)
        self.active[slot] = pricing

    def next_event(self, edge):
        """Earliest edge at or after this one at which a slot may issue."""
        candidates = []
        for pricing in self.active:
            if pricing is None:
                continue
            if pricing.group > 0:
                return edge
            candidates.append(max(edge, pricing.ready))
        if self.deferred is not None:
            candidates.append(edge)
        return min(candidates) if candidates else None

    # ONE EDGE
    def step(self, edge):
        finished = []
        issued = None
        eligible = [
            pricing
            for pricing in self.active
            if pricing is not None and (pricing.group > 0 or edge >= pricing.ready)
        ]
        if eligible:
            issued = min(eligible, key=lambda pricing: (pricing.level, pricing.slot))

        if self.data:
            self._finish_deferred(edge, issued)

        if issued is None:
            return finished

        pricing = issued
        self.issues.append((edge, pricing.slot, pricing.level, pricing.group))
        if self.data:
            self._issue_values(edge, pricing)
        pricing.last_issue = edge
        pricing.group += 1
        if pricing.group == group_count(pricing.level + 1, self.lanes):
            if pricing.level == 0:
                pricing.root_edge = edge + ROOT_DELAY
                self.active[pricing.slot] = None
                self.idle_from[pricing.slot] = pricing.root_edge + 1
                finished.append(pricing)
            else:
                pricing.level -= 1
                pricing.group = 0
                pricing.ready = edge + DEPTH
        return finished

    # NODE BANKS AND LANES
    def _word(self, lane, slot, side, address):
        key = (lane, slot, side, address % self.depth)
        return self.values.get(key, 0), self.spots.get(key, 0)

    def _write(self, lane, slot, side, address, word):
        key = (lane, slot, side, address)
        self.values[key], self.spots[key] = word

    def _issue_values(self, edge, pricing):
        lanes = self.lanes
        n = pricing.level
        N = pricing.steps
        g = pricing.group
        slot = pricing.slot
        trial = pricing.trial

        if n == N:
            for lane in range(lanes):
                j = g * lanes + lane
                if j <= N:
                    s = spot(pricing.chain[j])
                    self._write(lane, slot, 0, g, (exercise(s, trial.put), s))
            self.read_register = None
            return

        k = N - n
        read_side = (k - 1) % 2
        write_side = k % 2
        words = [self._word(lane, slot, read_side, g) for lane in range(lanes)]
        self.read_register = words[0]
        for lane in range(lanes - 1):
            j = g * lanes + lane
            if j <= n:
                value = node(trial, k, words[lane + 1], words[lane])
                if n == 0 and j == 0:
                    pricing.root_value = value[0]
                self._write(lane, slot, write_side, g, value)

        # Lane 3 runs a cycle behind and takes node 4g + 4 from lane 0's read at the next edge.
        j = g * lanes + lanes - 1
        if j <= n:
            self.deferred = (pricing, k, g, read_side, write_side, words[lanes - 1])

    def _finish_deferred(self, edge, issued):
        if self.deferred is None:
            return
        pricing, k, g, read_side, write_side, lower = self.deferred
        self.deferred = None
        if self.reread:
            upper = self._word(0, pricing.slot, read_side, g + 1)
        elif issued is not None and issued.level < issued.steps:
            other_side = (issued.steps - issued.level - 1) % 2
            upper = self._word(0, issued.slot, other_side, issued.group)
        else:
            upper = self.read_register
        value = node(pricing.trial, k, upper, lower)
        self._write(self.lanes - 1, pricing.slot, write_side, g, value)


def simulate(trials, lanes=4, data=False, reread=True, follow=None, limit=10_000_000):
    """Run a list of (edge, slot, steps[, trial]) and return the Pricing records in input order.

    follow(pricing) may return a further (edge, slot, steps[, trial]) to start after a root.
    """
    machine = Slice(lanes=lanes, data=data, reread=reread)
    pending = sorted(
        (Pricing(*item) for item in trials), key=lambda pricing: (pricing.edge, pricing.slot)
    )
    records = list(pending)
    edge = pending[0].edge if pending else 0
    while pending or any(pricing is not None for pricing in machine.active) or machine.deferred:
        if pending and pending[0].edge == edge:
            machine.start(pending.pop(0))
            if pending and pending[0].edge == edge:
                raise ValueError("two trials at edge %d, the trial port takes one a cycle" % edge)
        for pricing in machine.step(edge):
            if follow is not None:
                item = follow(pricing)
                if item is not None:
                    extra = Pricing(*item)
                    if extra.edge <= pricing.root_edge:
                        raise ValueError("next trial before the root")
                    records.append(extra)
                    pending.append(extra)
                    pending.sort(key=lambda pricing: (pricing.edge, pricing.slot))
        upcoming = machine.next_event(edge + 1)
        if pending and (upcoming is None or pending[0].edge < upcoming):
            upcoming = pending[0].edge
        if upcoming is None:
            break
        if upcoming < edge + 1:
            upcoming = edge + 1
        edge = upcoming
        if edge > limit:
            raise RuntimeError("slice schedule did not finish")
    return records, machine


def pricing_time(steps, lanes=4):
    """Cycles from trial_valid to root_valid with the other slot idle."""
    records, _ = simulate([(0, 0, steps)], lanes=lanes)
    return records[0].root_edge - records[0].edge


def sustained(gap, steps=127, per_slot=24, lanes=4, start=16, skip=2, window=20):
    """Both slots in phase, each root followed by that slot's next trial gap cycles later.

    The trial port takes one trial a cycle, so slot 1's first trial follows slot 0's by one edge.

    Returns the records and the cycles per pricing per slice, measured on each slot
    from its root number skip to its root number skip + window.
    """
    if per_slot < skip + window + 1:
        raise ValueError("run too short for the window")
    counts = [1, 1]

    def follow(pricing):
        if counts[pricing.slot] >= per_slot:
            return None
        counts[pricing.slot] += 1
        return (pricing.root_edge + gap, pricing.slot, steps)

    records, _ = simulate([(start, 0, steps), (start + 1, 1, steps)], lanes=lanes, follow=follow)
    rate = 0.0
    for slot in (0, 1):
        roots = sorted(pricing.root_edge for pricing in records if pricing.slot == slot)
        rate += window / (roots[skip + window] - roots[skip])
    return records, 1.0 / rate

#!/usr/bin/env python3
"""Delay buffers for each clock branch of the routed top (skew.tcl).

Reads the worst slack between clock branches and the arrival of the port
registers in each branch, written by skew.tcl, and finds how many delay
buffers to put at the head of each branch so that the worst setup slack at
the slow corner is as large as it can be, while

- no hold slack at the fast corner falls below the lesser of its own value
  and the hold floor,
- the port registers' arrivals stay within the given spread at each corner,
- no branch takes more than the given number of buffers.

Each condition is a difference constraint between two branches' counts, so
the least counts for a target slack follow by raising counts until every
constraint holds, and the target is found by bisection. Branches named
PORT (the ports) and FIXED (registers outside the columns) keep 0 buffers.

Input lines, times in ps:
  STEP corner ps               delay of one buffer at the corner
  SETUP from to slack          worst setup slack at the slow corner
  HOLD from to slack           worst hold slack at the fast corner
  ARRIVAL corner branch min max   port registers' clock arrival
  OPTION name value            hold_floor, spread, most, goal (the
                               target slack past which no buffer is added)
  TIE branch other             the branch takes the other's count (the
                               ports follow the registers that their
                               budgets count from)
Output: one line "COUNT branch n" for each branch with n > 0, and a line
"PLAN target_ps worst_before_ps buffers". STILL keeps its clock, with its
pairs; FIXED is the pclk domain, which
no core_clk branch moves, and whose paths to and from the core are bounded
without clock latency: its pairs give no constraint.
"""
import math
import sys

FIXED = {"FIXED"}
STILL = {"STILL"}
TIES = []


def read(path):
    steps, setup, hold, arrival, options = {}, [], [], {}, {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "STEP":
                    steps[words[1]] = float(words[2])
                elif kind == "SETUP":
                    setup.append((words[1], words[2], float(words[3])))
                elif kind == "HOLD":
                    hold.append((words[1], words[2], float(words[3])))
                elif kind == "ARRIVAL":
                    arrival.setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
                elif kind == "TIE":
                    TIES.append((words[1], words[2]))
                elif kind == "OPTION":
                    options[words[1]] = float(words[2])
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                sys.exit(f"skew_plan: {path}:{number}: unparsed line: {line.rstrip()}")
    for name in ("hold_floor", "spread", "most", "goal"):
        if name not in options:
            sys.exit(f"skew_plan: {path}: no OPTION {name}")
    if "slow" not in steps or "fast" not in steps:
        sys.exit(f"skew_plan: {path}: no STEP for the slow and the fast corner")
    if not setup or not hold:
        sys.exit(f"skew_plan: {path}: no SETUP or no HOLD lines")
    for corner in arrival:
        if corner not in steps:
            sys.exit(f"skew_plan: {path}: ARRIVAL at {corner} without its STEP")
    return steps, setup, hold, arrival, options


def unmovable():
    """Branches that keep their clock: STILL, FIXED and what is tied to them."""
    still = set(FIXED) | set(STILL)
    for branch, other in TIES:
        if other in still:
            still.add(branch)
    return still


def constraints(target, steps, setup, hold, arrival, options):
    """Lower bounds (a, b, c): count[b] >= count[a] + c. A path that ends
    at a branch that keeps its clock (an output, for one) cannot gain from
    any count, so it is only kept from losing slack below the target."""
    bounds = []
    still = unmovable()
    for branch, other in TIES:
        bounds += [(branch, other, 0), (other, branch, 0)]
    for start, end, slack in setup:
        if start != end and start not in FIXED and end not in FIXED:
            goal = min(target, slack) if end in still else target
            bounds.append((start, end, math.ceil((goal - slack) / steps["slow"] - 1e-9)))
    floor = options["hold_floor"]
    for start, end, slack in hold:
        if start != end and start not in FIXED and end not in FIXED:
            room = math.floor((slack - min(slack, floor)) / steps["fast"] + 1e-9)
            bounds.append((end, start, -room))
    for corner, branches in arrival.items():
        step = steps[corner]
        for late, (_, late_max) in branches.items():
            for early, (early_min, _) in branches.items():
                if late != early:
                    room = math.floor((options["spread"] - late_max + early_min) / step + 1e-9)
                    bounds.append((late, early, -room))
    return bounds


def least(bounds, branches, most):
    """The least counts that meet every bound, or None: counts are raised
    along the bounds from each raised branch until none is violated."""
    after = {}
    for start, end, gap in bounds:
        after.setdefault(start, []).append((end, gap))
    count = {name: 0 for name in branches}
    pending = list(after)
    queued = set(pending)
    while pending:
        start = pending.pop()
        queued.discard(start)
        for end, gap in after.get(start, ()):
            need = count[start] + gap
            if need > count[end]:
                if end in FIXED or end in STILL or need > most:
                    return None
                count[end] = need
                if end not in queued:
                    pending.append(end)
                    queued.add(end)
    return count


def plan_without_spread(steps, setup, hold, options, branches, before):
    best, low = None, before - 1.0
    high = min(options["goal"], before + options["most"] * steps["slow"]) + 1.0
    while high - low > 0.5:
        middle = (low + high) / 2
        plan = least(constraints(middle, steps, setup, hold, {}, options), branches, options["most"])
        if plan is None:
            high = middle
        else:
            low, best = middle, plan
    if best is None:
        sys.exit("skew_plan: no plan keeps the present worst setup slack within the hold limits")
    report(best, low, before)


def report(best, target, before):
    for name in sorted(best):
        if best[name] > 0:
            print(f"COUNT {name} {best[name]}")
    print(f"PLAN {target:.1f} {before:.1f} {sum(best.values())}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: skew_plan.py MEASURES")
    steps, setup, hold, arrival, options = read(sys.argv[1])
    branches = set()
    for start, end, _ in setup + hold:
        branches.update((start, end))
    for corner in arrival.values():
        branches.update(corner)
    for tie in TIES:
        branches.update(tie)
    before = min(slack for start, end, slack in setup if start not in FIXED and end not in FIXED)
    best = None
    low, high = before - 1.0, min(options["goal"], before + options["most"] * steps["slow"]) + 1.0
    while high - low > 0.5:
        middle = (low + high) / 2
        plan = least(constraints(middle, steps, setup, hold, arrival, options), branches, options["most"])
        if plan is None:
            high = middle
        else:
            low, best = middle, plan
    if best is None and arrival:
        # The port registers' spread cannot be met together with the
        # present worst setup slack: plan for setup and hold alone, and say so
        print("SPREAD dropped: no plan keeps the present worst setup slack within the spread")
        return plan_without_spread(steps, setup, hold, options, branches, before)
    if best is None:
        sys.exit("skew_plan: no plan keeps the present worst setup slack within the hold limits")
    report(best, low, before)


if __name__ == "__main__":
    main()

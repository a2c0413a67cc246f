#!/usr/bin/env python3
# ======================================================================
# scripts/eco_chains.py
# Scan chain order after a functional ECO
# ======================================================================
"""usage: eco_chains.py FLOPS.txt ORDER.txt

FLOPS.txt holds the release's chains and the ECO's new flops, one flop a
line, at their placed centres in database units:

    chain CHAIN NAME X Y     (in chain order, scan input first)
    new   NAME X Y

ORDER.txt receives the new order of each chain, one line a flop:

    CHAIN NAME

Each new flop joins the chain whose flops lie nearest it. The chains are
then levelled in order of their columns: a chain longer than its share
hands the flops that lie nearest its neighbour on to that neighbour, and a
shorter one takes them, so every chain ends within one flop of the others
and no flop travels further than the next column. Flops that stay keep
their release order, and each flop that arrives goes in where it adds the
least wire.
"""

import math
import sys
from collections import defaultdict

GRID = 10000


def read(path):
    chains = defaultdict(list)
    new = []
    places = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chain, name, x, y = int(words[1]), words[2], int(words[3]), int(words[4])
                chains[chain].append(name)
            elif words[0] == "new":
                name, x, y = words[1], int(words[2]), int(words[3])
                new.append(name)
            else:
                sys.exit(f"eco_chains: unread line: {line.rstrip()}")
            places[name] = (x, y)
    return dict(chains), new, places


class Nearest:
    """Distance from a point to the nearest flop of one chain, on a grid
    of buckets."""

    def __init__(self, names, places):
        self.buckets = defaultdict(list)
        for name in names:
            x, y = places[name]
            self.buckets[(x // GRID, y // GRID)].append((x, y))

    def distance(self, point):
        x, y = point
        cx, cy = x // GRID, y // GRID
        best = math.inf
        ring = 0
        while True:
            for i in range(cx - ring, cx + ring + 1):
                for j in range(cy - ring, cy + ring + 1):
                    if max(abs(i - cx), abs(j - cy)) != ring:
                        continue
                    for fx, fy in self.buckets.get((i, j), ()):
                        best = min(best, abs(fx - x) + abs(fy - y))
            if best <= ring * GRID or ring > 64:
                return best
            ring += 1


def link(a, b, places):
    (ax, ay), (bx, by) = places[a], places[b]
    return abs(ax - bx) + abs(ay - by)


def main():
    chains, new, places = read(sys.argv[1])
    order = sorted(chains)
    nearest = {chain: Nearest(chains[chain], places) for chain in order}
    members = {chain: list(chains[chain]) for chain in order}

    # Each new flop to its nearest chain
    for name in sorted(new):
        best = min(order, key=lambda chain: (nearest[chain].distance(places[name]), chain))
        members[best].append(name)

    # Levelling along the columns, lowest column first
    column = {chain: sorted(places[name][0] for name in chains[chain])[len(chains[chain]) // 2] for chain in order}
    along = sorted(order, key=lambda chain: column[chain])
    total = sum(len(members[chain]) for chain in order)
    share = {chain: total // len(order) + (1 if index < total % len(order) else 0)
             for index, chain in enumerate(sorted(order, key=lambda chain: -len(chains[chain])))}
    moved = 0
    for here, there in zip(along, along[1:]):
        surplus = len(members[here]) - share[here]
        giver, taker = (here, there) if surplus > 0 else (there, here)
        count = abs(surplus)
        if not count:
            continue
        ranked = sorted(members[giver], key=lambda name: (nearest[taker].distance(places[name])
                                                          - nearest[giver].distance(places[name]), name))
        leaving = set(ranked[:count])
        members[giver] = [name for name in members[giver] if name not in leaving]
        members[taker].extend(sorted(leaving))
        moved += count

    # Order: release order for flops that stay, cheapest insertion for the rest
    with open(sys.argv[2], "w") as handle:
        for chain in order:
            kept = set(members[chain]) & set(chains[chain])
            sequence = [name for name in chains[chain] if name in kept]
            arriving = [name for name in members[chain] if name not in kept]
            for name in arriving:
                best, best_cost = 0, math.inf
                for index in range(len(sequence) + 1):
                    before = sequence[index - 1] if index else None
                    after = sequence[index] if index < len(sequence) else None
                    cost = (link(before, name, places) if before else 0) + (link(name, after, places) if after else 0)
                    if before and after:
                        cost -= link(before, after, places)
                    if cost < best_cost:
                        best, best_cost = index, cost
                sequence.insert(best, name)
            for name in sequence:
                handle.write(f"{chain} {name}\n")
            longest = max((link(a, b, places) for a, b in zip(sequence, sequence[1:])), default=0)
            release = max((link(a, b, places) for a, b in zip(chains[chain], chains[chain][1:])), default=0)
            print(f"eco_chains: chain {chain}: {len(chains[chain])} -> {len(sequence)} flops, "
                  f"{len(arriving)} arrive, longest link {release / 1000:.1f} -> {longest / 1000:.1f} um")
    print(f"eco_chains: {len(new)} new flops, {moved} flops handed between neighbouring chains")


if __name__ == "__main__":
    main()

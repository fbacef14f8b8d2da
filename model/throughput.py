#!/usr/bin/env python3
# flim_engine allocation model

import argparse
import random
import sys

BANKS = 8
LANES = 8

PLAN = {
    ("current", 4): 5.6, ("current", 8): 6.7, ("current", 16): 7.3,
    ("registered", 4): 5.1, ("registered", 8): 6.5, ("registered", 16): 7.2,
    ("one grant", 8): 3.1, ("two grants", 8): 5.3,
}
TOLERANCE = 0.05


def random_beat(rng):
    return [rng.randrange(256) & 7 for _ in range(LANES)]


def conflict_free_beat(rng):
    banks = list(range(BANKS))
    rng.shuffle(banks)
    return banks


def simulate(depth, grants_per_bank=4, registered_free=False, conflict_free=False,
             cycles=100000, warmup=2000, seed=1):
    """Return sustained updates a cycle for one configuration."""
    rng = random.Random(seed)
    make_beat = conflict_free_beat if conflict_free else random_beat

    occupancy = [0] * BANKS
    pointer = [0] * BANKS
    held = None
    ingress = []
    ready = True
    updates = 0

    for cycle in range(cycles + warmup):
        # Accept a beat into the input register or the skid
        if ready:
            ingress.append(make_beat(rng))

        # Load the crossbar when it is empty
        if held is None and ingress:
            held = [[lane, bank] for lane, bank in enumerate(ingress.pop(0))]

        # Grant per bank, round-robin from the pointer
        granted = [0] * BANKS
        if held is not None:
            for bank in range(BANKS):
                if registered_free:
                    free = depth - occupancy[bank]
                else:
                    free = depth - occupancy[bank] + (1 if occupancy[bank] else 0)
                limit = min(grants_per_bank, free)
                if limit <= 0:
                    continue
                waiting = sorted((stamp for stamp in held if stamp[1] == bank),
                                 key=lambda stamp: (stamp[0] - pointer[bank]) % LANES)
                for stamp in waiting[:limit]:
                    held.remove(stamp)
                    granted[bank] += 1
                    pointer[bank] = (stamp[0] + 1) % LANES

        # Dequeue one entry a cycle, then write the grants
        for bank in range(BANKS):
            if occupancy[bank]:
                occupancy[bank] -= 1
                if cycle >= warmup:
                    updates += 1
            occupancy[bank] += granted[bank]
            assert occupancy[bank] <= depth

        # Release a fully granted beat at the end of the cycle
        if held is not None and not held:
            held = None
            if ingress:
                held = [[lane, bank] for lane, bank in enumerate(ingress.pop(0))]
        ready = len(ingress) < 2

    return updates / cycles


def pass_length(depth):
    """Frame-end pass length in core cycles, with link_out_ready high."""
    drain = 16 + depth + 5
    stages = {
        "drain (held beat, skid beat, one full queue, pipeline)": drain,
        "pass start and frame header": 2,
        "bins, 256 pixels x 32": 256 * 32,
        "SRAM read and data register": 2,
        "running count and leading-one shift": 2,
        "quotient bits, one a stage": 14,
        "table and weight product": 2,
        "sums": 1,
        "last pixel's sequential division (16 bits + setup)": 18,
        "result and status words": 2,
    }
    return stages, sum(stages.values())


def main():
    parser = argparse.ArgumentParser(description="flim_engine allocation model")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    variants = [
        ("current", 4, False),
        ("registered", 4, True),
        ("one grant", 1, False),
        ("two grants", 2, False),
    ]

    # Sweep depths 4 to 16
    print("sustained updates a cycle, uniform random pixels")
    print("depth " + " ".join(f"{name:>11}" for name, _, _ in variants))
    results = {}
    for depth in range(4, 17):
        row = []
        for name, grants, registered in variants:
            rate = simulate(depth, grants, registered, cycles=args.cycles, seed=args.seed)
            results[(name, depth)] = rate
            row.append(f"{rate:11.2f}")
        print(f"{depth:5d} " + " ".join(row), flush=True)

    # Conflict-free beats
    print()
    print("conflict-free beats")
    for depth in (4, 8, 16):
        rate = simulate(depth, conflict_free=True, cycles=args.cycles // 4, seed=args.seed)
        results[("conflict free", depth)] = rate
        print(f"  depth {depth:2d}: {rate:.2f}")

    # Depth where the floor holds
    floor_depth = next(depth for depth in range(4, 17) if results[("current", depth)] >= 6.0)
    print()
    print(f"first depth at or above 6.0 updates a cycle: {floor_depth}")

    # Pass length
    print()
    print("frame-end pass length estimate")
    stages, total = pass_length(8)
    for name, cycles in stages.items():
        print(f"  {cycles:5d}  {name}")
    print(f"  {total:5d}  total at depth 8")
    for depth in (4, 16):
        print(f"  {pass_length(depth)[1]:5d}  total at depth {depth}")

    # Compare with the planned figures
    print()
    print("against the planned figures")
    failures = 0
    for key, planned in PLAN.items():
        measured = results[key]
        good = abs(measured - planned) <= TOLERANCE + 0.05
        failures += not good
        print(f"  {'ok  ' if good else 'FAIL'} {key[0]:>11} depth {key[1]:2d}: "
              f"{measured:.2f} against {planned:.1f}")
    for depth in (4, 8, 16):
        good = results[("conflict free", depth)] >= 7.999
        failures += not good
        print(f"  {'ok  ' if good else 'FAIL'} conflict free depth {depth:2d}: "
              f"{results[('conflict free', depth)]:.2f} against 8.0")
    good = pass_length(16)[1] < 8400
    failures += not good
    print(f"  {'ok  ' if good else 'FAIL'} pass at depth 16: {pass_length(16)[1]} "
          "against the limit of 8,400")
    print(f"{len(PLAN) + 4 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

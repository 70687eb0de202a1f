#!/usr/bin/env python3
"""QR sequencer cycle estimate"""

import argparse
import math

CMAC_LATENCY = 3
RECIPROCAL_LATENCY = 20
SQUARE_ROOT_LATENCY = 17
NORMALIZE_CYCLES = 2


class Schedule:
    """CMAC array and reciprocal unit as two resources, each used in order of request."""

    def __init__(self, units):
        self.units = units
        self.array_free = 0
        self.reciprocal_free = 0

    def batch(self, ready, operations, post=NORMALIZE_CYCLES):
        # Issue a batch of independent CMAC products, then drain and round
        start = max(ready, self.array_free)
        self.array_free = start + math.ceil(operations / self.units)
        return self.array_free + CMAC_LATENCY + post

    def reciprocal(self, ready, latency=RECIPROCAL_LATENCY):
        start = max(ready, self.reciprocal_free)
        self.reciprocal_free = start + latency
        return self.reciprocal_free


def estimate(units):
    schedule = Schedule(units)

    # Noise energy, regularization, block scale, square root
    energy = schedule.batch(0, 16, post=1)
    scaled = energy + 3 + 2 + 1
    root = schedule.reciprocal(scaled, SQUARE_ROOT_LATENCY)
    norms_ready = max(schedule.batch(scaled, 16, post=1), root + 2)

    # Sorted MGS steps
    norm_times = []
    for layer in range(4):
        remaining = 4 - layer
        if layer > 0:
            norms_ready = schedule.batch(update_done, remaining * (4 + layer + 1), post=1)
        chosen = norms_ready + 2
        norm_times.append(chosen)
        if remaining == 1:
            break
        recip_done = schedule.reciprocal(chosen)
        projections = schedule.batch(chosen, (remaining - 1) * (4 + layer))
        ratios = schedule.batch(max(recip_done, projections), remaining - 1)
        update_done = schedule.batch(ratios, (remaining - 1) * (5 + layer), post=1)

    # Reciprocals of the gaps and of the regularization
    gap_recips = [schedule.reciprocal(time + 1) for time in norm_times]
    noise_recip = schedule.reciprocal(root + 1)

    # Filter rows, coefficients, multiples, LLR gains
    finish = 0
    for layer in range(4):
        ready = max(gap_recips[layer], update_done)
        rows = schedule.batch(ready, 4)
        coefficients = schedule.batch(ready, 3 - layer) if layer < 3 else ready
        multiples = schedule.batch(coefficients, 3 - layer, post=NORMALIZE_CYCLES + 1) if layer < 3 else ready
        ratio = schedule.batch(max(ready, noise_recip), 1)
        gain = schedule.batch(ratio, 1)
        finish = max(finish, rows, multiples, gain)
    return finish + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.parse_args()
    for units in (2, 3, 4):
        print(f"NUM_CMAC {units}: about {estimate(units)} cycles from qr_start to outputs loaded")


if __name__ == "__main__":
    main()

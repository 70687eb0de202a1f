#!/usr/bin/env python3
"""Detector report: ordering loss, unbiased normalization, midamble rotation"""

import argparse
import itertools
import os
import sys

# Keep numpy on one thread: the matrices are 4x4 and the machine is shared
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import detector  # noqa: E402
import reference  # noqa: E402

S5 = 1 / np.sqrt(5)


def layer_sinrs(matrix, noise_variance, order):
    return reference.sinr_by_order(matrix, noise_variance, list(order))


def best_order(matrix, noise_variance):
    # Exhaustive search for the largest smallest layer SINR, then the largest first-detected SINR
    best = None
    for order in itertools.permutations(range(4)):
        sinrs = layer_sinrs(matrix, noise_variance, order)
        key = (round(min(sinrs), 9), sinrs[-1])
        if best is None or key > best[0]:
            best = (key, list(order), sinrs)
    return best[1], best[2]


def ordering(arguments):
    print("R4: SQRD ordering against the best of all 24 orders (MMSE-SIC layer SINR with ideal cancellation)")
    matrix = channel.fixed_channel(0.6, 1.0)
    noise_variance = 2 * 0.03
    sqrd = reference.sqrd_order(matrix, noise_variance)
    sqrd_sinrs = layer_sinrs(matrix, noise_variance, sqrd)
    best, best_sinrs = best_order(matrix, noise_variance)
    print("  review channel: equal-power real tridiagonal, 0.6 adjacent-beam coupling, noise 0.03 of the symbol energy")
    print(f"    SQRD order {sqrd} (layer 0 first taken, detected last), layer SINR "
          f"{', '.join(f'{s:.2f}' for s in sqrd_sinrs)} dB")
    print(f"    best order {best}, layer SINR {', '.join(f'{s:.2f}' for s in best_sinrs)} dB")
    print(f"    first-detected layer {sqrd_sinrs[-1]:.2f} dB against {best_sinrs[-1]:.2f} dB, "
          f"smallest layer {min(sqrd_sinrs):.2f} dB against {min(best_sinrs):.2f} dB")

    rng = np.random.default_rng(arguments.seed)
    min_loss = []
    first_loss = []
    differ = 0
    for _ in range(arguments.channels):
        amplitudes = rng.uniform(90, 260, 4)
        matrix = channel.beam_channel(rng, rng.uniform(0.15, 0.6), amplitudes)
        snr = rng.uniform(8, 25)
        noise_variance = channel.noise_for_snr(matrix, int(np.argmin(amplitudes)), snr)
        sqrd = reference.sqrd_order(matrix, noise_variance)
        sqrd_sinrs = layer_sinrs(matrix, noise_variance, sqrd)
        best, best_sinrs = best_order(matrix, noise_variance)
        differ += sqrd != best
        min_loss.append(min(best_sinrs) - min(sqrd_sinrs))
        first_loss.append(best_sinrs[-1] - sqrd_sinrs[-1])
    min_loss = np.array(min_loss)
    first_loss = np.array(first_loss)
    print(f"  model channel set: {arguments.channels} random beam channels (coupling 0.15 to 0.6, user amplitudes "
          f"90 to 260 LSB, weakest-user SNR 8 to 25 dB, seed {arguments.seed})")
    print(f"    SQRD order differs from the best order on {differ} channels ({100 * differ / arguments.channels:.1f}%)")
    print(f"    loss of the smallest layer SINR: mean {min_loss.mean():.3f} dB, 99th percentile "
          f"{np.percentile(min_loss, 99):.2f} dB, worst {min_loss.max():.2f} dB")
    print(f"    loss of the first-detected layer SINR: mean {first_loss.mean():.3f} dB, "
          f"worst {first_loss.max():.2f} dB")


def unbiased(arguments):
    print("R3: one 16QAM user at 10 dB matched-filter SNR, the others inactive")
    rng = np.random.default_rng(arguments.seed + 1)
    rows = {"fixed point": [], "floating point": [], "floating point, true channel and noise": [],
            "biased (divided by r_kk)": []}
    for _ in range(arguments.slots):
        matrix = channel.beam_channel(rng, 0.4, [220.0, 150.0, 150.0, 150.0])
        symbols = channel.slot_symbols(rng, 0x1, 0x1, 0)
        noise_variance = channel.noise_for_snr(matrix, 0, 10.0)
        samples = channel.receive(rng, matrix, symbols, noise_variance)
        levels = channel.symbol_levels(symbols[32:, 0], True)
        fixed = detector.run_slot(samples, 0x1, 0x1, 16, 0)
        layer = fixed["setup"]["order"].index(0)
        z = fixed["first"]["z"][:, layer, :] / 4096
        rows["fixed point"].append((levels, z, fixed["first"]["llr"][:, 0, :]))
        floating = reference.run_slot(samples, 0x1, 0x1, 16, 0)
        z = np.stack([floating["first"]["z"][:, layer].real, floating["first"]["z"][:, layer].imag], axis=1)
        rows["floating point"].append((levels, z, np.clip(np.round(floating["first"]["llr"][:, 0, :]), -31, 31)))
        ideal_setup = reference.setup(64 * matrix, 64 * 64 * noise_variance / 2, 0x1, 0x1, 16)
        ideal = reference.detect(ideal_setup, samples[32:].astype(float))
        ideal_z = np.stack([ideal["z"][:, layer].real, ideal["z"][:, layer].imag], axis=1)
        rows["floating point, true channel and noise"].append(
            (levels, ideal_z, np.clip(np.round(ideal["llr"][:, 0, :]), -31, 31)))
        sinr = floating["setup"]["sinr"][layer]
        rows["biased (divided by r_kk)"].append((levels, z * sinr / (sinr + 1), None))
    for name, data in rows.items():
        slot_means = []
        for levels_slot, values_slot, _ in data:
            outer_slot = np.concatenate([values_slot[:, 0][np.abs(levels_slot[0]) == 3],
                                         values_slot[:, 1][np.abs(levels_slot[1]) == 3]])
            slot_means.append(np.abs(outer_slot).mean() / S5)
        spread = np.std(slot_means) / np.sqrt(len(slot_means))
        levels = np.concatenate([np.concatenate(d[0]) for d in data])
        values = np.concatenate([np.concatenate([d[1][:, 0], d[1][:, 1]]) for d in data]) / S5
        outer = np.abs(values[np.abs(levels) == 3]).mean()
        inner = np.abs(values[np.abs(levels) == 1]).mean()
        line = (f"  {name}: mean |z| of outer points {outer:.3f} (standard error {spread:.3f}), "
                f"of inner points {inner:.3f}")
        if data[0][2] is not None:
            llrs = np.concatenate([np.concatenate([d[2][:, 2], d[2][:, 3]]) for d in data])
            signs = np.concatenate([np.concatenate([d[2][:, 0], d[2][:, 1]]) for d in data])
            line += (f"; amplitude LLR mean {llrs[np.abs(levels) == 1].mean():+.2f} inner, "
                     f"{llrs[np.abs(levels) == 3].mean():+.2f} outer; sign LLR mean "
                     f"{signs[levels > 0].mean():+.2f} positive, {signs[levels < 0].mean():+.2f} negative")
        print(line)
    print(f"  ({arguments.slots} slots of 480 data vectors, LLR scale 16, LLRs rounded and limited to 31, "
          f"seed {arguments.seed + 1})")


def rotation(arguments):
    print("R2: users 1 and 2 at +10 and -10 degrees after the midamble, no added noise, all users 16QAM")
    matrix = channel.fixed_channel(0.6, 200.0)
    rng = np.random.default_rng(arguments.seed + 2)
    variants = [("rows and coefficients rotated", True, True), ("rows rotated, coefficients not", True, False),
                ("no correction", False, False)]
    counts = {name: [0, 0, 0, 0] for name, _, _ in variants}
    for _ in range(arguments.slots):
        symbols = channel.slot_symbols(rng, 0xF, 0xF, 1)
        samples = channel.receive(rng, matrix, symbols, 0.0, phases_deg=[0, 10, -10, 0])
        for name, track, turn in variants:
            record = detector.run_slot(samples, 0xF, 0xF, 8, 1, rotate_coefficients=turn, track_phase=track)
            wrong = np.zeros(len(record["second_indices"]), dtype=bool)
            for layer, user in enumerate(record["setup"]["order"]):
                real, imag = channel.symbol_levels(symbols[record["second_indices"], user], True)
                bad = ((record["second"]["decisions"][:, layer, 0] != real)
                       | (record["second"]["decisions"][:, layer, 1] != imag))
                counts[name][user] += int(bad.sum())
                wrong |= bad
            counts[name].append(int(wrong.sum()))
    total = arguments.slots * 232
    for name, values in counts.items():
        per_user = ", ".join(f"user {user} {values[user]}" for user in range(4))
        print(f"  {name}: {sum(values[4:])} of {total} second-half vectors with a wrong decision ({per_user})")
    print(f"  ({arguments.slots} slots, tridiagonal channel of 200 LSB with 0.6 coupling, seed {arguments.seed + 2})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=100)
    parser.add_argument("--channels", type=int, default=2000)
    parser.add_argument("--slots", type=int, default=200)
    arguments = parser.parse_args()
    ordering(arguments)
    unbiased(arguments)
    rotation(arguments)


if __name__ == "__main__":
    main()

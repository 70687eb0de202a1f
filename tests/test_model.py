#!/usr/bin/env python3
"""Reference model checks"""

import argparse
import os
import sys
import tempfile

# Keep numpy on one thread: the matrices are 4x4 and the machine is shared
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import detector  # noqa: E402
import fixed_point  # noqa: E402
import gen_cases  # noqa: E402
import reference  # noqa: E402

# Bounds between the fixed-point model and the floating-point reference
U_MAX_LSB = 48
U_RMS_LSB = 8
DECISION_MISMATCH = 1e-3
LLR_OFF_BY_TWO = 1e-3
GAIN_RELATIVE = 5e-3
COEFFICIENT_ERROR = 2 ** -9
ROTATION_ERROR = 2 ** -11
ORDER_MARGIN = 0.01

failures = []


def check(condition, message):
    status = "ok  " if condition else "FAIL"
    print(f"  {status} {message}")
    if not condition:
        failures.append(message)


def test_primitives():
    print("primitives")
    check([fixed_point.shift_round(v, 2) for v in (-6, -5, -3, -2, 2, 3, 5, 6)] == [-1, -1, -1, 0, 1, 1, 1, 2],
          "shift_round rounds half up for both signs")
    rng = np.random.default_rng(1)
    worst = 0.0
    for value in [1, 2, 3, 65535, 65536, 2 ** 39 - 1] + list(rng.integers(1, 2 ** 40, 2000)):
        mantissa, exponent = fixed_point.reciprocal(int(value))
        worst = max(worst, abs(mantissa * 2.0 ** -(31 + exponent) * int(value) - 1))
        if not (2 ** 15 <= mantissa <= 2 ** 16):
            worst = 1.0
    check(worst < 2 ** -14, f"reciprocal mantissa in [2^15, 2^16] and relative error {worst:.2e} < 2^-14")
    values = [int(v) for v in rng.integers(-2 ** 39, 2 ** 39, 50)]
    mantissas, _ = fixed_point.normalize(values, 16)
    check(max(abs(m) for m in mantissas) <= 2 ** 16 and max(abs(m) for m in mantissas) >= 2 ** 14,
          "normalize to 16 bits fills an 18-bit mantissa")


def compare_slot(rng, burst_format, active_mask, qam_mask, snr, coupling, phases):
    amplitudes = rng.uniform(60, 300, 4)
    matrix = channel.beam_channel(rng, coupling, amplitudes)
    symbols = channel.slot_symbols(rng, active_mask, qam_mask, burst_format)
    active = [user for user in range(4) if (active_mask >> user) & 1] or [0]
    weakest = min(active, key=lambda user: np.sum(np.abs(matrix[:, user]) ** 2))
    samples = channel.receive(rng, matrix, symbols, channel.noise_for_snr(matrix, weakest, snr), phases)
    llr_scale = int(rng.integers(1, 32))
    fixed = detector.run_slot(samples, active_mask, qam_mask, llr_scale, burst_format)
    order = fixed["setup"]["order"]
    floating = reference.run_slot(samples, active_mask, qam_mask, llr_scale, burst_format, order=order)
    own = reference.run_slot(samples, active_mask, qam_mask, llr_scale, burst_format)
    result = {"order_equal": own["setup"]["order"] == order}
    norms = sorted(own["setup"]["norms"])
    result["order_clear"] = all(b > a * (1 + ORDER_MARGIN) for a, b in zip(norms, norms[1:]))
    errors = []
    mismatches = []
    llr_far = []
    halves = [("first", fixed["setup"], floating["setup"])]
    if burst_format:
        halves.append(("second", fixed["second_setup"], floating["second_setup"]))
    for half, fixed_setup, float_setup in halves:
        u_fixed = fixed[half]["u"][:, :, 0] + 1j * fixed[half]["u"][:, :, 1]
        u_float = floating[half]["u"] * 4096
        errors.append(np.abs(u_fixed - u_float).ravel())
        mismatches.append((fixed[half]["decisions"] != floating[half]["decisions"]).ravel())
        llr_float = np.clip(np.round(floating[half]["llr"]), -31, 31)
        llr_far.append((np.abs(fixed[half]["llr"] - llr_float) > 1).ravel())
    result["u_error"] = np.concatenate(errors)
    result["mismatch"] = np.concatenate(mismatches)
    result["llr_far"] = np.concatenate(llr_far)
    coefficient_error = 0.0
    gain_error = 0.0
    for layer in range(4):
        reference_gain = floating["setup"]["llr_gain"][layer] * 256
        if reference_gain > 0 and reference_gain < 65535:
            gain_error = max(gain_error, abs(fixed["setup"]["llr_gain"][layer] - reference_gain) / reference_gain)
        for later in range(layer + 1, 4):
            symbol_gain = 1832 if fixed["setup"]["layer_qam"][later] else 4096
            value = complex(*fixed["setup"]["mult1"][(layer, later)]) / symbol_gain
            expected = floating["setup"]["coefficients"][(layer, later)]
            coefficient_error = max(coefficient_error, abs(value - expected) / max(1.0, abs(expected)))
    result["coefficient_error"] = coefficient_error
    result["gain_error"] = gain_error
    if burst_format:
        result["rotation_error"] = max(abs(complex(*fixed["rotations"][layer]) / 65536 - floating["rotations"][layer])
                                       for layer in range(4))
    return result


def test_against_reference(slots):
    print(f"fixed point against floating point, {slots} random slots")
    rng = np.random.default_rng(7)
    results = []
    for index in range(slots):
        burst_format = index % 2
        active_mask = int(rng.choice([0xF, 0xF, 0x7, 0xD, 0x3, 0x8]))
        qam_mask = int(rng.integers(0, 16))
        snr = rng.uniform(10, 30)
        phases = list(rng.uniform(-20, 20, 4)) if burst_format else None
        results.append(compare_slot(rng, burst_format, active_mask, qam_mask, snr, rng.uniform(0.1, 0.6), phases))
    u_error = np.concatenate([r["u_error"] for r in results])
    rms = float(np.sqrt(np.mean(u_error ** 2)))
    check(u_error.max() <= U_MAX_LSB, f"filter output error max {u_error.max():.1f} <= {U_MAX_LSB} Q.12 LSB")
    check(rms <= U_RMS_LSB, f"filter output error rms {rms:.2f} <= {U_RMS_LSB} Q.12 LSB")
    mismatch = float(np.mean(np.concatenate([r["mismatch"] for r in results])))
    check(mismatch <= DECISION_MISMATCH, f"decision mismatch {mismatch:.2e} <= {DECISION_MISMATCH:.0e}")
    far = float(np.mean(np.concatenate([r["llr_far"] for r in results])))
    check(far <= LLR_OFF_BY_TWO, f"LLRs off by more than 1: {far:.2e} <= {LLR_OFF_BY_TWO:.0e}")
    coefficient = max(r["coefficient_error"] for r in results)
    check(coefficient <= COEFFICIENT_ERROR, f"coefficient error {coefficient:.2e} <= 2^-9 (relative above 1)")
    gain = max(r["gain_error"] for r in results)
    check(gain <= GAIN_RELATIVE, f"LLR gain relative error {gain:.2e} <= {GAIN_RELATIVE:.0e}")
    rotation = max(r.get("rotation_error", 0.0) for r in results)
    check(rotation <= ROTATION_ERROR, f"midamble phasor error {rotation:.2e} <= 2^-11")
    clear = [r for r in results if r["order_clear"]]
    check(all(r["order_equal"] for r in clear),
          f"order equals the floating-point SQRD order on all {len(clear)} slots without a near tie")


def test_inactive_layers():
    print("inactive users")
    rng = np.random.default_rng(3)
    matrix = channel.beam_channel(rng, 0.4, [200, 200, 200, 200])
    symbols = channel.slot_symbols(rng, 0x5, 0xF, 0)
    samples = channel.receive(rng, matrix, symbols, 20.0)
    record = detector.run_slot(samples, 0x5, 0xF, 16, 0)
    setup = record["setup"]
    check(setup["order"][:2] == [1, 3], "inactive users are taken first, lowest index first")
    check(all(setup["w"][layer] == [(0, 0)] * 4 and setup["llr_gain"][layer] == 0 for layer in (0, 1)),
          "inactive layers have zero rows and gains")
    check(all(setup["mult1"][pair] == (0, 0) for pair in [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3)]),
          "multiples of inactive layers are zero")
    check(not record["llr"][:, [1, 3], :].any(), "inactive users' LLRs are zero")


def test_widths(slots):
    print(f"widths on {slots} stress slots and three extreme inputs")
    rng = np.random.default_rng(9)
    inputs = [(np.zeros((512, 4, 2), dtype=np.int64), 0xF, 0xF),
              (rng.integers(-2048, 2048, (512, 4, 2)), 0xF, 0xF),
              (np.where(rng.random((512, 4, 2)) < 0.5, -2048, 2047), 0xF, 0x0)]
    for _ in range(slots):
        level = 10 ** rng.uniform(0, 3.5)
        matrix = channel.beam_channel(rng, rng.uniform(0, 0.9), level * 10 ** (rng.uniform(-30, 0, 4) / 20))
        active_mask = int(rng.integers(0, 16))
        qam_mask = int(rng.integers(0, 16))
        symbols = channel.slot_symbols(rng, active_mask, qam_mask, 1)
        samples = channel.receive(rng, matrix, symbols, 10 ** rng.uniform(-1, 5), list(rng.uniform(-30, 30, 4)))
        inputs.append((samples, active_mask, qam_mask))
    largest = {"entry": 0, "norm": 0, "ratio": 0, "mu_scaled": 0, "root": 0, "z": 0}
    scales = set()
    for samples, active_mask, qam_mask in inputs:
        record = detector.run_slot(samples, active_mask, qam_mask, 31, 1)
        setup = record["setup"]
        scales.add(setup["scale"])
        largest["mu_scaled"] = max(largest["mu_scaled"], setup["mu_scaled"])
        largest["root"] = max(largest["root"], setup["root"])
        for step in setup["trace"]["steps"]:
            largest["norm"] = max([largest["norm"]] + list(step["norms"].values()))
            for update in step["updates"].values():
                largest["entry"] = max([largest["entry"]] + [abs(part) for entry in update["column"] for part in entry])
                largest["ratio"] = max([largest["ratio"]] + [abs(part) for part in update["ratio"]])
        for half in ("first", "second"):
            largest["z"] = max(largest["z"], int(np.abs(record[half]["z"]).max()))
    check(largest["entry"] < 3 * 2 ** 14, f"QR entries up to {largest['entry']} < 3 * 2^14")
    check(largest["norm"] < 9 * 2 ** 28, f"norms up to 2^{np.log2(largest['norm']):.1f} < 9 * 2^28")
    check(largest["ratio"] < 2 ** 17 - 1, f"ratio up to {largest['ratio'] / 2 ** 11:.1f} < 64 (Q6.11 never saturated)")
    check(largest["mu_scaled"] <= 2 ** 28 and largest["root"] <= 2 ** 14,
          f"mu_s up to 2^{np.log2(largest['mu_scaled']):.1f} <= 2^28, s up to {largest['root']} <= 2^14")
    check(min(scales) >= -13 and max(scales) <= 5, f"block scale from {min(scales)} to {max(scales)} within -13 to 5")
    check(largest["z"] < 2 ** 20, f"cancellation partial sums up to {largest['z']} < 2^20")


def test_committed_cases(names):
    print("committed cases match the generator")
    with tempfile.TemporaryDirectory() as scratch:
        quiet = open(os.devnull, "w")
        stdout = sys.stdout
        sys.stdout = quiet
        try:
            sys.argv = ["gen_cases.py", "--out", scratch, "--only"] + names
            gen_cases.main()
        finally:
            sys.stdout = stdout
            quiet.close()
        for name in names:
            for file_name in ("slots.hex", "config.hex", "expect.hex", "case.txt"):
                committed = os.path.join(ROOT, "tests", "cases", name, file_name)
                fresh = os.path.join(scratch, name, file_name)
                same = os.path.exists(committed) and open(committed).read() == open(fresh).read()
                check(same, f"{name}/{file_name}")


def inject(name):
    # Break one step of the fixed-point model on purpose, to see the checks fail
    if name == "bias":
        original = detector.filter_row

        def biased(vector, gain_mantissa, gain_exponent, scale):
            row, shift = original(vector, gain_mantissa, gain_exponent, scale)
            return [(re * 7 // 8, im * 7 // 8) for re, im in row], shift
        detector.filter_row = biased
    elif name == "threshold":
        detector.QAM_THRESHOLD = 3600
    else:
        raise SystemExit(f"unknown fault {name}")
    print(f"fault injected: {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", type=int, default=24)
    parser.add_argument("--stress", type=int, default=300)
    parser.add_argument("--inject", help="break the model on purpose (bias, threshold); the run must fail")
    arguments = parser.parse_args()
    if arguments.inject:
        inject(arguments.inject)
    test_primitives()
    test_against_reference(arguments.slots)
    test_inactive_layers()
    test_widths(arguments.stress)
    test_committed_cases(["base_workload", "base_short", "base_reset", "base_corner", "base_unbiased", "final_workload",
                          "final_rotation", "final_phases"])
    if failures:
        print(f"MODEL TEST FAIL ({len(failures)} checks)")
        sys.exit(1)
    print("MODEL TEST PASS")


if __name__ == "__main__":
    main()

"""Bit-exact slice datapath"""

import numpy as np

from fixed_point import (complex_multiply, complex_multiply_conj, magnitude_bits, normalize, reciprocal,
                         saturate, saturate_unsigned, shift_round, square_root)
from sequences import MIDAMBLES, MIDAMBLE_LENGTH, MIDAMBLE_START, PILOTS, PREAMBLE_LENGTH

BEAMS = 4
USERS = 4
SLOT_VECTORS = 512
S5_Q12 = 1832
QAM_THRESHOLD = 3664
NOISE_CONSTANT = 9362
NOISE_SHIFT = 15
SCALE_TARGET_BITS = 14
MANTISSA_BITS = 16
FILTER_TARGET_BITS = 14
FILTER_RESULT_BITS = 16
RECIPROCAL_POINT = 31
RATIO_FRACTION = 11
ROTATION_POINT = 16
GAIN_QPSK_Q11 = 4096
GAIN_QAM_Q11 = 1832
LLR_LIMIT = 31
LLR_SHIFT = 20


def data_vector_indices(burst_format):
    if burst_format:
        first = list(range(PREAMBLE_LENGTH, MIDAMBLE_START))
        second = list(range(MIDAMBLE_START + MIDAMBLE_LENGTH, SLOT_VECTORS))
        return first, second
    return list(range(PREAMBLE_LENGTH, SLOT_VECTORS)), []


# Pilot correlator

def correlate(samples):
    """samples: int array [512 or 32][4][2] (I, Q). Returns C [4][4] of (re, im) and P."""
    pilots = np.array(PILOTS, dtype=np.int64)
    a = pilots[:, :, 0]
    b = pilots[:, :, 1]
    y_i = np.asarray(samples[:PREAMBLE_LENGTH, :, 0], dtype=np.int64)
    y_q = np.asarray(samples[:PREAMBLE_LENGTH, :, 1], dtype=np.int64)
    real = y_i.T @ a.T + y_q.T @ b.T
    imag = y_q.T @ a.T - y_i.T @ b.T
    correlation = [[(int(real[beam, user]), int(imag[beam, user])) for user in range(USERS)] for beam in range(BEAMS)]
    power = int((y_i * y_i).sum() + (y_q * y_q).sum())
    return correlation, power


# Noise estimate and regularization

def noise(correlation, power):
    energy = sum(re * re + im * im for row in correlation for re, im in row)
    residual = max(64 * power - energy, 0)
    regularization = max((residual * NOISE_CONSTANT + (1 << (NOISE_SHIFT - 1))) >> NOISE_SHIFT, 1)
    return {"energy": energy, "residual": residual, "mu2": regularization}


# Sorted QR and coefficients

def block_scale(correlation, mu2, active):
    top = [[correlation[beam][user] if active[user] else (0, 0) for user in range(USERS)]
           for beam in range(BEAMS)]
    entry_bits = magnitude_bits([part for row in top for entry in row for part in entry])
    mu_bits = (mu2.bit_length() + 1) >> 1
    scale = max(entry_bits, mu_bits) - SCALE_TARGET_BITS
    mu_scaled = shift_round(mu2, 2 * scale)
    root = max(square_root(mu_scaled), 1)
    columns = []
    for user in range(USERS):
        column = [(shift_round(top[beam][user][0], scale), shift_round(top[beam][user][1], scale))
                  for beam in range(BEAMS)]
        column += [(root, 0) if row == user else (0, 0) for row in range(USERS)]
        columns.append(column)
    return scale, mu_scaled, root, columns


def column_norm(column):
    return sum(re * re + im * im for re, im in column)


def inner_product(v, a):
    # v^H a, exact
    real = 0
    imag = 0
    for vv, aa in zip(v, a):
        term = complex_multiply_conj(aa, vv)
        real += term[0]
        imag += term[1]
    return real, imag


def sorted_qr(columns):
    """Unnormalized sorted MGS on the 8x4 block-scaled matrix. Returns layers and the trace."""
    columns = [list(column) for column in columns]
    remaining = list(range(USERS))
    order = []
    vectors = []
    norms = []
    projections = {}
    steps = []
    for layer in range(USERS):
        candidate_norms = {user: column_norm(columns[user]) for user in remaining}
        chosen = min(remaining, key=lambda user: (candidate_norms[user], user))
        remaining.remove(chosen)
        pivot = list(columns[chosen])
        norm = candidate_norms[chosen]
        order.append(chosen)
        vectors.append(pivot)
        norms.append(norm)
        step = {"layer": layer, "norms": dict(candidate_norms), "user": chosen, "updates": {}}
        if remaining:
            recip_mantissa, recip_exponent = reciprocal(norm)
            step["reciprocal"] = (recip_mantissa, recip_exponent)
            for user in remaining:
                product = inner_product(pivot, columns[user])
                mantissa, projection_shift = normalize(list(product), MANTISSA_BITS)
                projections[(layer, user)] = (tuple(mantissa), projection_shift)
                ratio_shift = RECIPROCAL_POINT + recip_exponent - projection_shift - RATIO_FRACTION
                ratio = (saturate(shift_round(mantissa[0] * recip_mantissa, ratio_shift), 18),
                         saturate(shift_round(mantissa[1] * recip_mantissa, ratio_shift), 18))
                updated = []
                for entry, pivot_entry in zip(columns[user], pivot):
                    term = complex_multiply(ratio, pivot_entry)
                    updated.append((saturate(entry[0] - shift_round(term[0], RATIO_FRACTION), 18),
                                    saturate(entry[1] - shift_round(term[1], RATIO_FRACTION), 18)))
                columns[user] = updated
                step["updates"][user] = {"projection": product, "projection_mantissa": tuple(mantissa),
                                         "projection_shift": projection_shift,
                                         "ratio": ratio, "column": list(updated)}
        steps.append(step)
    return {"order": order, "vectors": vectors, "norms": norms, "projections": projections, "steps": steps}


def filter_row(vector, gain_mantissa, gain_exponent, scale):
    products = []
    for beam in range(BEAMS):
        products += [vector[beam][0] * gain_mantissa, -vector[beam][1] * gain_mantissa]
    mantissa, row_shift = normalize(products, FILTER_TARGET_BITS)
    shift = 13 + scale + gain_exponent - row_shift
    if shift < 0:
        mantissa = [saturate(value << -shift, 16) for value in mantissa]
        shift = 0
    elif shift > 31:
        mantissa = [shift_round(value, shift - 31) for value in mantissa]
        shift = 31
    row = [(mantissa[2 * beam], mantissa[2 * beam + 1]) for beam in range(BEAMS)]
    return row, shift


def multiples(coefficient_mantissa, coefficient_exponent, qam):
    symbol_gain = S5_Q12 if qam else 4096
    single = []
    triple = []
    for part in coefficient_mantissa:
        value = saturate(shift_round(part * symbol_gain, -coefficient_exponent), 18)
        single.append(value)
        triple.append(saturate(3 * value, 18))
    return tuple(single), tuple(triple)


def llr_gain(gap, root, qam, llr_scale):
    (gap_mantissa,), gap_shift = normalize([gap], MANTISSA_BITS)
    noise_mantissa, noise_exponent = reciprocal(root * root)
    (ratio_mantissa,), ratio_shift = normalize([gap_mantissa * noise_mantissa], MANTISSA_BITS)
    modulation = (GAIN_QAM_Q11 if qam else GAIN_QPSK_Q11) * llr_scale
    exponent = ratio_shift + gap_shift - RECIPROCAL_POINT - noise_exponent - 6
    return saturate_unsigned(shift_round(ratio_mantissa * modulation, -exponent), 16)


def qr(correlation, mu2, active_mask, qam_mask, llr_scale):
    """Sorted MMSE-QR and every register that the stream datapath reads."""
    active = [(active_mask >> user) & 1 for user in range(USERS)]
    qam = [(qam_mask >> user) & 1 for user in range(USERS)]
    scale, mu_scaled, root, columns = block_scale(correlation, mu2, active)
    result = sorted_qr(columns)
    order = result["order"]
    layer_active = [active[user] for user in order]
    layer_qam = [qam[user] for user in order]
    gaps = []
    gap_reciprocals = []
    rows = []
    shifts = []
    gains = []
    for layer in range(USERS):
        gap = max(result["norms"][layer] - root * root, 1)
        gap_mantissa, gap_exponent = reciprocal(gap)
        gaps.append(gap)
        gap_reciprocals.append((gap_mantissa, gap_exponent))
        if layer_active[layer]:
            row, shift = filter_row(result["vectors"][layer], gap_mantissa, gap_exponent, scale)
            gain = llr_gain(gap, root, layer_qam[layer], llr_scale)
        else:
            row, shift, gain = [(0, 0)] * BEAMS, 0, 0
        rows.append(row)
        shifts.append(shift)
        gains.append(gain)
    coefficients = {}
    single = {}
    triple = {}
    for layer in range(USERS):
        gap_mantissa, gap_exponent = gap_reciprocals[layer]
        for later in range(layer + 1, USERS):
            mantissa, projection_shift = result["projections"][(layer, order[later])]
            product = [mantissa[0] * gap_mantissa, mantissa[1] * gap_mantissa]
            coefficient, coefficient_shift = normalize(product, MANTISSA_BITS)
            exponent = coefficient_shift + projection_shift - RECIPROCAL_POINT - gap_exponent
            if not (layer_active[layer] and layer_active[later]):
                coefficient = [0, 0]
            coefficients[(layer, later)] = (tuple(coefficient), exponent)
            single[(layer, later)], triple[(layer, later)] = multiples(coefficient, exponent, layer_qam[later])
    return {"scale": scale, "mu_scaled": mu_scaled, "root": root, "columns": columns, "trace": result,
            "order": order, "layer_active": layer_active, "layer_qam": layer_qam, "norms": result["norms"],
            "gaps": gaps, "gap_reciprocals": gap_reciprocals, "w": rows, "w_shift": shifts,
            "coefficients": coefficients, "mult1": single, "mult3": triple, "llr_gain": gains}


# Filter

def filter(setup, samples):
    """samples: int array [N][4][2]. Returns u [N][4][2], Q.12, 16-bit."""
    y_i = np.asarray(samples[:, :, 0], dtype=np.int64)
    y_q = np.asarray(samples[:, :, 1], dtype=np.int64)
    outputs = np.zeros((len(samples), USERS, 2), dtype=np.int64)
    for layer in range(USERS):
        w_re = np.array([entry[0] for entry in setup["w"][layer]], dtype=np.int64)
        w_im = np.array([entry[1] for entry in setup["w"][layer]], dtype=np.int64)
        real = y_i @ w_re - y_q @ w_im
        imag = y_q @ w_re + y_i @ w_im
        shift = setup["w_shift"][layer]
        for part, acc in ((0, real), (1, imag)):
            if shift > 0:
                acc = (acc + (1 << (shift - 1))) >> shift
            outputs[:, layer, part] = np.clip(acc, -(1 << 15), (1 << 15) - 1)
    return outputs


# Successive cancellation

def slicer(values, qam):
    sign = np.where(values >= 0, 1, -1)
    if qam:
        return sign * np.where(np.abs(values) >= QAM_THRESHOLD, 3, 1)
    return sign


def select_multiple(setup, layer, later, decision, part):
    single = setup["mult1"][(layer, later)][part]
    triple = setup["mult3"][(layer, later)][part]
    magnitude = np.where(np.abs(decision) == 3, triple, single)
    return np.where(decision < 0, -magnitude, magnitude)


def sic(setup, outputs):
    """Returns z [N][4][2] (exact, Q.12) and decisions [N][4][2] in {+-1, +-3}, both per layer."""
    partial = np.array(outputs, dtype=np.int64)
    decisions = np.zeros_like(partial)
    for layer in range(USERS - 1, -1, -1):
        qam = setup["layer_qam"][layer]
        decisions[:, layer, 0] = slicer(partial[:, layer, 0], qam)
        decisions[:, layer, 1] = slicer(partial[:, layer, 1], qam)
        real_decision = decisions[:, layer, 0]
        imag_decision = decisions[:, layer, 1]
        for earlier in range(layer):
            real = (select_multiple(setup, earlier, layer, real_decision, 0)
                    - select_multiple(setup, earlier, layer, imag_decision, 1))
            imag = (select_multiple(setup, earlier, layer, real_decision, 1)
                    + select_multiple(setup, earlier, layer, imag_decision, 0))
            partial[:, earlier, 0] -= real
            partial[:, earlier, 1] -= imag
    return partial, decisions


# LLR

def llr(setup, partial):
    """Returns LLRs [N][4 users][4 fields] in original user order."""
    count = len(partial)
    result = np.zeros((count, USERS, 4), dtype=np.int64)
    for layer in range(USERS):
        user = setup["order"][layer]
        if not setup["layer_active"][layer]:
            continue
        gain = setup["llr_gain"][layer]
        for part in (0, 1):
            value = np.clip(partial[:, layer, part], -(1 << 17), (1 << 17) - 1)
            if setup["layer_qam"][layer]:
                outer = 2 * (value - np.where(value >= 0, S5_Q12, -S5_Q12))
                sign_metric = np.where(np.abs(value) <= QAM_THRESHOLD, value, outer)
                sign_metric = np.clip(sign_metric, -(1 << 17), (1 << 17) - 1)
                amplitude_metric = QAM_THRESHOLD - np.abs(value)
            else:
                sign_metric = value
                amplitude_metric = np.zeros_like(value)
            for field, metric in ((part, sign_metric), (2 + part, amplitude_metric)):
                scaled = (metric * gain + (1 << (LLR_SHIFT - 1))) >> LLR_SHIFT
                result[:, user, field] = np.clip(scaled, -LLR_LIMIT, LLR_LIMIT)
    return result


def pack_llr(values):
    words = []
    for vector in values:
        word = 0
        for user in range(USERS):
            for field in range(4):
                word |= (int(vector[user][field]) & 0x3F) << (24 * user + 6 * field)
        words.append(word)
    return words


# Midamble phase and rotation (final revision)

def midamble_correlate(setup, outputs):
    """outputs: u of the 16 midamble vectors, [16][4][2]. Returns M per layer, exact."""
    sums = []
    for layer in range(USERS):
        sequence = MIDAMBLES[setup["order"][layer]]
        real = 0
        imag = 0
        for n in range(MIDAMBLE_LENGTH):
            a, b = sequence[n]
            u_re = int(outputs[n][layer][0])
            u_im = int(outputs[n][layer][1])
            real += a * u_re + b * u_im
            imag += a * u_im - b * u_re
        sums.append((real, imag))
    return sums


def phase_rotation(correlation_sum, active):
    # Unit phasor conj(M) / |M| in Q.16
    if not active or correlation_sum == (0, 0):
        return (1 << ROTATION_POINT, 0)
    mantissa, _ = normalize(list(correlation_sum), MANTISSA_BITS)
    magnitude = square_root(mantissa[0] * mantissa[0] + mantissa[1] * mantissa[1])
    recip_mantissa, recip_exponent = reciprocal(magnitude)
    shift = RECIPROCAL_POINT - ROTATION_POINT + recip_exponent
    return (shift_round(mantissa[0] * recip_mantissa, shift), shift_round(-mantissa[1] * recip_mantissa, shift))


def rotate(setup, rotations, rotate_coefficients=True):
    """Second-half setup: rows turned by their own phasor, coefficients by the phase difference."""
    rotated = dict(setup)
    rows = []
    for layer in range(USERS):
        row = []
        for entry in setup["w"][layer]:
            product = complex_multiply(entry, rotations[layer])
            row.append((saturate(shift_round(product[0], ROTATION_POINT), 16),
                        saturate(shift_round(product[1], ROTATION_POINT), 16)))
        rows.append(row)
    rotated["w"] = rows
    if not rotate_coefficients:
        return rotated
    single = {}
    triple = {}
    differences = {}
    for (layer, later), (mantissa, exponent) in setup["coefficients"].items():
        product = complex_multiply_conj(rotations[layer], rotations[later])
        difference = (shift_round(product[0], ROTATION_POINT), shift_round(product[1], ROTATION_POINT))
        differences[(layer, later)] = difference
        turned, turned_shift = normalize(list(complex_multiply(mantissa, difference)), MANTISSA_BITS)
        turned_exponent = exponent + turned_shift - ROTATION_POINT
        single[(layer, later)], triple[(layer, later)] = multiples(turned, turned_exponent,
                                                                   setup["layer_qam"][later])
    rotated["mult1"] = single
    rotated["mult3"] = triple
    rotated["differences"] = differences
    return rotated


# Whole slot

def detect(setup, samples):
    outputs = filter(setup, samples)
    partial, decisions = sic(setup, outputs)
    return {"u": outputs, "z": partial, "decisions": decisions, "llr": llr(setup, partial)}


def run_slot(samples, active_mask, qam_mask, llr_scale, burst_format, rotate_coefficients=True,
             track_phase=True):
    """samples: int array [512][4][2]. Returns every intermediate and the LLRs of the data vectors in order."""
    samples = np.asarray(samples, dtype=np.int64)
    correlation, power = correlate(samples)
    estimate = noise(correlation, power)
    setup = qr(correlation, estimate["mu2"], active_mask, qam_mask, llr_scale)
    first, second = data_vector_indices(burst_format)
    record = {"correlation": correlation, "power": power, "noise": estimate, "setup": setup,
              "first_indices": first, "second_indices": second}
    record["first"] = detect(setup, samples[first])
    if second:
        midamble = filter(setup, samples[MIDAMBLE_START:MIDAMBLE_START + MIDAMBLE_LENGTH])
        sums = midamble_correlate(setup, midamble)
        rotations = [phase_rotation(sums[layer], setup["layer_active"][layer]) for layer in range(USERS)]
        if not track_phase:
            rotations = [(1 << ROTATION_POINT, 0)] * USERS
        second_setup = rotate(setup, rotations, rotate_coefficients)
        record.update({"midamble_u": midamble, "midamble_sums": sums, "rotations": rotations,
                       "second_setup": second_setup})
        record["second"] = detect(second_setup, samples[second])
        record["llr"] = np.concatenate([record["first"]["llr"], record["second"]["llr"]])
    else:
        record["llr"] = record["first"]["llr"]
    return record

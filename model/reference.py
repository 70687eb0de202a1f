"""Floating-point reference detector"""

import numpy as np

from sequences import MIDAMBLES, MIDAMBLE_LENGTH, MIDAMBLE_START, PILOTS, PREAMBLE_LENGTH

S5 = 1 / np.sqrt(5)
USERS = 4

# Largest LLR gain that the 16-bit Q8.8 register holds
GAIN_LIMIT = 65535 / 256


def correlate(samples):
    y = samples[:PREAMBLE_LENGTH, :, 0] + 1j * samples[:PREAMBLE_LENGTH, :, 1]
    pilots = np.array([[a + 1j * b for a, b in user] for user in PILOTS])
    correlation = y.T @ pilots.conj().T
    power = float(np.sum(np.abs(y) ** 2))
    return correlation, power


def noise(correlation, power):
    residual = max(64 * power - float(np.sum(np.abs(correlation) ** 2)), 0.0)
    return max(residual * 2 / 7, 1.0)


def sorted_qr(matrix, regularization, order=None):
    """Unnormalized sorted MGS of [matrix; sqrt(regularization) I]; a given order overrides the sorting."""
    columns = np.vstack([matrix, np.sqrt(regularization) * np.eye(USERS)]).astype(complex)
    remaining = list(range(USERS))
    chosen_order = []
    vectors = []
    norms = []
    projections = {}
    for layer in range(USERS):
        candidate = {user: float(np.real(np.vdot(columns[:, user], columns[:, user]))) for user in remaining}
        if order is None:
            chosen = min(remaining, key=lambda user: (candidate[user], user))
        else:
            chosen = order[layer]
        remaining.remove(chosen)
        pivot = columns[:, chosen].copy()
        chosen_order.append(chosen)
        vectors.append(pivot)
        norms.append(candidate[chosen])
        for user in remaining:
            product = np.vdot(pivot, columns[:, user])
            projections[(layer, user)] = product
            columns[:, user] -= product / candidate[chosen] * pivot
    return chosen_order, vectors, norms, projections


def setup(correlation, regularization, active_mask, qam_mask, llr_scale, order=None):
    active = [(active_mask >> user) & 1 for user in range(USERS)]
    qam = [(qam_mask >> user) & 1 for user in range(USERS)]
    matrix = correlation * np.array(active)[None, :]
    chosen, vectors, norms, projections = sorted_qr(matrix, regularization, order)
    layer_active = [active[user] for user in chosen]
    layer_qam = [qam[user] for user in chosen]
    rows = np.zeros((USERS, 4), dtype=complex)
    sinr = np.zeros(USERS)
    gains = np.zeros(USERS)
    coefficients = {}
    for layer in range(USERS):
        gap = max(norms[layer] - regularization, 1e-30)
        if layer_active[layer]:
            rows[layer] = 64 * np.conj(vectors[layer][:4]) / gap
            sinr[layer] = gap / regularization
            modulation = 2 * S5 if layer_qam[layer] else 2.0
            gains[layer] = min(sinr[layer] * modulation * llr_scale / 8, GAIN_LIMIT)
        for later in range(layer + 1, USERS):
            value = projections[(layer, chosen[later])] / gap
            coefficients[(layer, later)] = value if layer_active[layer] and layer_active[later] else 0.0
    return {"order": chosen, "layer_active": layer_active, "layer_qam": layer_qam, "w": rows, "sinr": sinr,
            "llr_gain": gains, "coefficients": coefficients, "norms": norms, "regularization": regularization}


def slicer(values, qam):
    sign = np.where(values >= 0, 1, -1)
    if qam:
        return sign * np.where(np.abs(values) >= 2 * S5, 3, 1)
    return sign


def detect(detector, samples):
    y = samples[:, :, 0] + 1j * samples[:, :, 1]
    outputs = y @ detector["w"].T
    partial = outputs.copy()
    decisions = np.zeros((len(y), USERS, 2), dtype=int)
    for layer in range(USERS - 1, -1, -1):
        qam = detector["layer_qam"][layer]
        decisions[:, layer, 0] = slicer(partial[:, layer].real, qam)
        decisions[:, layer, 1] = slicer(partial[:, layer].imag, qam)
        symbol = (decisions[:, layer, 0] + 1j * decisions[:, layer, 1]) * (S5 if qam else 1.0)
        for earlier in range(layer):
            partial[:, earlier] -= detector["coefficients"][(earlier, layer)] * symbol
    llrs = np.zeros((len(y), USERS, 4))
    for layer in range(USERS):
        if not detector["layer_active"][layer]:
            continue
        user = detector["order"][layer]
        gain = detector["llr_gain"][layer]
        for part, value in ((0, partial[:, layer].real), (1, partial[:, layer].imag)):
            if detector["layer_qam"][layer]:
                sign_metric = np.where(np.abs(value) <= 2 * S5, value, 2 * (value - np.sign(value) * S5))
                llrs[:, user, part] = sign_metric * gain
                llrs[:, user, 2 + part] = (2 * S5 - np.abs(value)) * gain
            else:
                llrs[:, user, part] = value * gain
    return {"u": outputs, "z": partial, "decisions": decisions, "llr": llrs}


def rotate(detector, rotations, rotate_coefficients=True):
    turned = dict(detector)
    turned["w"] = detector["w"] * np.asarray(rotations)[:, None]
    if rotate_coefficients:
        turned["coefficients"] = {(layer, later): value * rotations[layer] * np.conj(rotations[later])
                                  for (layer, later), value in detector["coefficients"].items()}
    return turned


def run_slot(samples, active_mask, qam_mask, llr_scale, burst_format, order=None, rotate_coefficients=True,
             track_phase=True):
    samples = np.asarray(samples, dtype=float)
    correlation, power = correlate(samples)
    regularization = noise(correlation, power)
    detector = setup(correlation, regularization, active_mask, qam_mask, llr_scale, order)
    record = {"correlation": correlation, "regularization": regularization, "setup": detector}
    if burst_format:
        first = list(range(PREAMBLE_LENGTH, MIDAMBLE_START))
        second = list(range(MIDAMBLE_START + MIDAMBLE_LENGTH, 512))
    else:
        first, second = list(range(PREAMBLE_LENGTH, 512)), []
    record["first"] = detect(detector, samples[first])
    if second:
        midamble = detect(detector, samples[MIDAMBLE_START:MIDAMBLE_START + MIDAMBLE_LENGTH])["u"]
        rotations = []
        for layer in range(USERS):
            sequence = np.array([a + 1j * b for a, b in MIDAMBLES[detector["order"][layer]]])
            total = np.sum(midamble[:, layer] * np.conj(sequence))
            usable = detector["layer_active"][layer] and abs(total) > 0 and track_phase
            rotations.append(np.conj(total) / abs(total) if usable else 1.0)
        record["rotations"] = rotations
        record["second_setup"] = rotate(detector, rotations, rotate_coefficients)
        record["second"] = detect(record["second_setup"], samples[second])
    return record


def sinr_by_order(channel, noise_variance, order):
    """Post-detection SINR per layer (dB) of unbiased MMSE-SIC on a known channel, layer 0 detected last."""
    regularization = noise_variance / 2
    result = []
    for layer in range(len(order)):
        subset = channel[:, order[:layer + 1]]
        inverse = np.linalg.inv(subset.conj().T @ subset + regularization * np.eye(layer + 1))
        result.append(10 * np.log10(1 / (regularization * inverse[layer, layer].real) - 1))
    return result


def optimal_order(channel, noise_variance):
    """Ordering that detects, at each step, the remaining user of highest post-detection SINR."""
    remaining = list(range(channel.shape[1]))
    detected = []
    while remaining:
        best = None
        for user in remaining:
            trial = [other for other in remaining if other != user] + [user]
            sinr = sinr_by_order(channel, noise_variance, trial)[-1]
            if best is None or sinr > best[0]:
                best = (sinr, user)
        detected.append(best[1])
        remaining.remove(best[1])
    return detected[::-1]


def sqrd_order(channel, noise_variance):
    order, _, _, _ = sorted_qr(channel, noise_variance / 2)
    return order

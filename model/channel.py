"""Channel, noise and slot synthesis"""

import numpy as np

from sequences import MIDAMBLES, MIDAMBLE_LENGTH, MIDAMBLE_START, PILOTS, PREAMBLE_LENGTH

SLOT_VECTORS = 512
S5 = 1 / np.sqrt(5)
SAMPLE_LIMIT = 2047


def beam_channel(rng, coupling, amplitudes, spread=0.5):
    """4x4 channel in LSB per pilot unit: user u in beam u, coupling^|b-u| into the other beams."""
    channel = np.zeros((4, 4), dtype=complex)
    for user in range(4):
        for beam in range(4):
            distance = abs(beam - user)
            if distance == 0:
                gain = 1.0
            else:
                gain = coupling ** distance * (1 - spread + spread * rng.random())
            channel[beam, user] = amplitudes[user] * gain * np.exp(2j * np.pi * rng.random())
    return channel


def fixed_channel(coupling, amplitude):
    """Real tridiagonal channel: unit gain in the user's beam, coupling into each adjacent beam."""
    channel = np.eye(4, dtype=complex)
    for user in range(3):
        channel[user, user + 1] = coupling
        channel[user + 1, user] = coupling
    return channel * amplitude


def random_symbols(rng, count, qam):
    if qam:
        levels = np.array([-3, -1, 1, 3])
        return (rng.choice(levels, count) + 1j * rng.choice(levels, count)) * S5
    return rng.choice([-1, 1], count) + 1j * rng.choice([-1, 1], count)


def slot_symbols(rng, active_mask, qam_mask, burst_format):
    """Transmitted symbols [512][4] in pilot units; inactive users send nothing."""
    symbols = np.zeros((SLOT_VECTORS, 4), dtype=complex)
    for user in range(4):
        if not (active_mask >> user) & 1:
            continue
        symbols[:, user] = random_symbols(rng, SLOT_VECTORS, (qam_mask >> user) & 1)
        symbols[:PREAMBLE_LENGTH, user] = [a + 1j * b for a, b in PILOTS[user]]
        if burst_format:
            symbols[MIDAMBLE_START:MIDAMBLE_START + MIDAMBLE_LENGTH, user] = [a + 1j * b for a, b in MIDAMBLES[user]]
    return symbols


def receive(rng, channel, symbols, noise_variance, phases_deg=None, phase_start=MIDAMBLE_START):
    """y = G diag(phase) x + n, rounded to 12-bit samples. Returns int array [512][4][2]."""
    transmitted = np.array(symbols)
    if phases_deg is not None:
        turn = np.exp(1j * np.deg2rad(np.asarray(phases_deg, dtype=float)))
        transmitted[phase_start:] = transmitted[phase_start:] * turn
    received = transmitted @ channel.T
    if noise_variance > 0:
        scale = np.sqrt(noise_variance / 2)
        received = received + scale * (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape))
    samples = np.zeros((len(received), 4, 2), dtype=np.int64)
    samples[:, :, 0] = np.clip(np.round(received.real), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
    samples[:, :, 1] = np.clip(np.round(received.imag), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
    return samples


def noise_for_snr(channel, user, snr_db):
    """Noise variance per complex sample that gives user its matched-filter SNR (symbol energy 2)."""
    energy = 2 * np.sum(np.abs(channel[:, user]) ** 2)
    return energy / 10 ** (snr_db / 10)


def symbol_levels(symbols, qam):
    """Per-axis integer levels (+-1, +-3) of transmitted symbols."""
    scale = S5 if qam else 1.0
    return np.rint(symbols.real / scale).astype(int), np.rint(symbols.imag / scale).astype(int)

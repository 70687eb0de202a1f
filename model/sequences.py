"""Pilot preamble and midamble sequences"""

PREAMBLE_LENGTH = 32
MIDAMBLE_LENGTH = 16
MIDAMBLE_START = 264
PREAMBLE_ROWS = [(1, 2), (3, 4), (5, 6), (7, 8)]
MIDAMBLE_ROWS = [(1, 2), (3, 4), (5, 6), (7, 8)]


def hadamard_entry(row, column):
    return -1 if bin(row & column).count("1") % 2 else 1


def scrambling_sequence(length, taps, state_bits):
    # Fibonacci LFSR from the all-ones state, then one +1 to fill the power of two
    state = (1 << state_bits) - 1
    sequence = []
    for _ in range(length - 1):
        bit = state & 1
        sequence.append(-1 if bit else 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (state_bits - tap)) & 1
        state = (state >> 1) | (feedback << (state_bits - 1))
    sequence.append(1)
    return sequence


PREAMBLE_SCRAMBLE = scrambling_sequence(PREAMBLE_LENGTH, (5, 3), 5)
MIDAMBLE_SCRAMBLE = scrambling_sequence(MIDAMBLE_LENGTH, (4, 3), 4)


def build(rows, scramble):
    users = []
    for row_i, row_q in rows:
        symbols = []
        for n, sign in enumerate(scramble):
            symbols.append((sign * hadamard_entry(row_i, n), sign * hadamard_entry(row_q, n)))
        users.append(symbols)
    return users


# PILOTS[k][n] = (a, b) with a, b in {+1, -1}: symbol a + jb of user k at preamble vector n
PILOTS = build(PREAMBLE_ROWS, PREAMBLE_SCRAMBLE)
MIDAMBLES = build(MIDAMBLE_ROWS, MIDAMBLE_SCRAMBLE)


def check_orthogonal(sequences):
    length = len(sequences[0])
    for k, first in enumerate(sequences):
        for m, second in enumerate(sequences):
            real = sum(a * c + b * d for (a, b), (c, d) in zip(first, second))
            imag = sum(b * c - a * d for (a, b), (c, d) in zip(first, second))
            expected = 2 * length if k == m else 0
            if real != expected or imag != 0:
                raise AssertionError(f"sequences {k} and {m} are not orthogonal")


check_orthogonal(PILOTS)
check_orthogonal(MIDAMBLES)

# ==========================================================================
# gold.py : downlink scrambling code generator with jump-ahead
# ==========================================================================

import functools

import numpy as np

from tables import FRAME_CHIPS

STATE_BITS = 18
STATE_MASK = (1 << STATE_BITS) - 1

X_INIT   = 0x00001
Y_INIT   = 0x3FFFF
X_Q_MASK = 0x08050
Y_Q_MASK = 0x0FF60

# Recurrence taps: bit 17 of the next state from bits of the present one
X_TAPS = (0, 7)
Y_TAPS = (0, 5, 7, 10)


def parity(value):
    return bin(value).count("1") & 1


def step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << (STATE_BITS - 1))


# --------------------------------------------------------------------------
# Jump-ahead over GF(2)
# --------------------------------------------------------------------------

# A matrix is a tuple of 18 column words: column b is the image of state bit b.

def step_matrix(taps):
    return tuple(step(1 << b, taps) for b in range(STATE_BITS))


def apply(matrix, state):
    result = 0
    b = 0
    while state:
        if state & 1:
            result ^= matrix[b]
        state >>= 1
        b += 1
    return result


def multiply(left, right):
    return tuple(apply(left, column) for column in right)


@functools.lru_cache(maxsize=None)
def power_table(taps):
    """Step matrices for 2^k steps, k = 0 to 17."""
    table = [step_matrix(taps)]
    for _ in range(STATE_BITS - 1):
        table.append(multiply(table[-1], table[-1]))
    return tuple(table)


def advance(state, taps, count):
    """The state count steps later (count below 2^18)."""
    for k, matrix in enumerate(power_table(taps)):
        if (count >> k) & 1:
            state = apply(matrix, state)
    return state


def x_state(index):
    return advance(X_INIT, X_TAPS, index % STATE_MASK)


def y_state(index):
    return advance(Y_INIT, Y_TAPS, index % STATE_MASK)


# --------------------------------------------------------------------------
# Generator
# --------------------------------------------------------------------------

class CodeGenerator:
    """One of the eight bank generators, loaded for code n at chip phase k0."""

    def __init__(self, code, phase=0):
        self.code = code
        self.phase = phase % FRAME_CHIPS
        self.x = x_state(code + self.phase)
        self.y = y_state(self.phase)

    def chip(self):
        zi = (self.x ^ self.y) & 1
        zq = parity(self.x & X_Q_MASK) ^ parity(self.y & Y_Q_MASK)
        return 1 - 2 * zi, 1 - 2 * zq

    def advance(self):
        self.phase += 1
        if self.phase == FRAME_CHIPS:
            self.phase = 0
            self.x = x_state(self.code)
            self.y = Y_INIT
        else:
            self.x = step(self.x, X_TAPS)
            self.y = step(self.y, Y_TAPS)

    def chips(self, count):
        values_i = np.empty(count, dtype=np.int64)
        values_q = np.empty(count, dtype=np.int64)
        for k in range(count):
            values_i[k], values_q[k] = self.chip()
            self.advance()
        return values_i, values_q


@functools.lru_cache(maxsize=None)
def sequence(taps, initial, length):
    """Bits s(0) to s(length - 1) of the m-sequence whose state 0 is initial."""
    bits = np.zeros(length, dtype=np.int64)
    bits[:STATE_BITS] = [(initial >> b) & 1 for b in range(STATE_BITS)]
    for i in range(length - STATE_BITS):
        value = 0
        for tap in taps:
            value ^= bits[i + tap]
        bits[i + STATE_BITS] = value
    bits.flags.writeable = False
    return bits


def masked_parity(bits, start, mask, count):
    """Parity of (state AND mask) for the states start to start + count - 1."""
    total = np.zeros(count, dtype=np.int64)
    index = start + np.arange(count)
    for b in range(STATE_BITS):
        if (mask >> b) & 1:
            total ^= bits[(index + b) % STATE_MASK]
    return total


@functools.lru_cache(maxsize=1024)
def frame_code(code):
    """I and Q chips of one whole frame of code n, chip 0 first.

    The bank steps its state registers, which CodeGenerator does. Here the same
    chips are formed from the x and y bit sequences because stepping in Python
    is too slow for a case with many codes.
    """
    x_bits = sequence(X_TAPS, X_INIT, STATE_MASK)
    y_bits = sequence(Y_TAPS, Y_INIT, FRAME_CHIPS + STATE_BITS)
    zi = masked_parity(x_bits, code, 1, FRAME_CHIPS) ^ y_bits[:FRAME_CHIPS]
    zq = masked_parity(x_bits, code, X_Q_MASK, FRAME_CHIPS) ^ masked_parity(y_bits, 0, Y_Q_MASK, FRAME_CHIPS)
    chips_i = 1 - 2 * zi
    chips_q = 1 - 2 * zq
    chips_i.flags.writeable = False
    chips_q.flags.writeable = False
    return chips_i, chips_q


def code_chips(code, phase, count):
    """count chips of code n from chip phase k0, restarting at every frame."""
    chips_i, chips_q = frame_code(code)
    index = (phase + np.arange(count)) % FRAME_CHIPS
    return chips_i[index], chips_q[index]

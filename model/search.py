# ==========================================================================
# search.py : slot, group and code search arithmetic
# ==========================================================================

import math

import numpy as np

import gold
from tables import (FRAME_SAMPLES, PSC, SLOT_POSITIONS, SLOT_SAMPLES, SSC_ALLOCATION, SSC_Z,
                    ecio_q8, hadamard_sign)

ENERGY_MAX   = 65535
CANDIDATES   = 8
SYMBOL_CHIPS = 256
DWELL_CHIPS  = 1536
CAPTURE_SIZE = 4096
WINDOW_SIZE  = 128
ECIO_NONE    = 0x8000

PSC_ARRAY = np.array(PSC, dtype=np.int64)
SSC_Z_ARRAY = np.array(SSC_Z, dtype=np.int64)
HADAMARD = np.array([[hadamard_sign(k, b) for b in range(16)] for k in range(16)], dtype=np.int64)
ALLOCATION = np.array(SSC_ALLOCATION, dtype=np.int64) - 1


def saturate(values, limit=ENERGY_MAX):
    return np.minimum(values, limit)


# --------------------------------------------------------------------------
# Step 1: slot timing
# --------------------------------------------------------------------------

def psc_energy(samples_i, samples_q, first, count):
    """E(n) for n = first to first + count - 1 (needs n - 510 >= 0)."""
    taps = np.zeros(511, dtype=np.int64)
    taps[0::2] = PSC_ARRAY
    lo = first - 510
    hi = first + count
    real = np.correlate(samples_i[lo:hi], taps, "valid")
    imag = np.correlate(samples_q[lo:hi], taps, "valid")
    return real * real + imag * imag


def slot_energy(samples_i, samples_q, start, slots, shift):
    """A(j) over psc_slots slots, step 1 starting at sample n0 = start."""
    energy = psc_energy(samples_i, samples_q, start, SLOT_SAMPLES * slots)
    accumulated = None
    for m in range(slots):
        block = energy[m * SLOT_SAMPLES:(m + 1) * SLOT_SAMPLES]
        slot = saturate((block[0::2] + block[1::2]) >> shift)
        accumulated = slot if accumulated is None else saturate(accumulated + slot)
    return accumulated


def circular_distance(p, q):
    d = abs(p - q)
    return min(d, SLOT_POSITIONS - d)


def pick_peaks(accumulated, exclusion):
    """The peak picker's list L, in report order."""
    entries = []
    for j in range(SLOT_POSITIONS):
        v = int(accumulated[j])
        close = [e for e in entries if circular_distance(e[0], j) <= exclusion]
        if close:
            if all(v > e[1] for e in close):
                entries = [e for e in entries if e not in close]
                entries.append((j, v))
        elif len(entries) < CANDIDATES:
            entries.append((j, v))
        else:
            weakest = min(entries, key=lambda e: (e[1], e[0]))
            if v > weakest[1]:
                entries.remove(weakest)
                entries.append((j, v))
    return sorted(entries, key=lambda e: (-e[1], e[0]))


# --------------------------------------------------------------------------
# Step 2: code group and frame timing
# --------------------------------------------------------------------------

def ssc_window(samples_i, samples_q, s0, shift):
    """e_k for k = 0 to 15 from the 512 samples starting at s0."""
    chip_i = samples_i[s0:s0 + 512:2] + samples_i[s0 + 1:s0 + 512:2]
    chip_q = samples_q[s0:s0 + 512:2] + samples_q[s0 + 1:s0 + 512:2]
    block_i = (SSC_Z_ARRAY * chip_i).reshape(16, 16).sum(axis=1)
    block_q = (SSC_Z_ARRAY * chip_q).reshape(16, 16).sum(axis=1)
    y_i = HADAMARD @ block_i
    y_q = HADAMARD @ block_q
    return saturate((y_i * y_i + y_q * y_q) >> shift)


def code_energy(samples_i, samples_q, start, start_hc, position, frames, shift):
    """A(c, q, k) of one candidate, step 2 starting at sample S = start."""
    accumulated = np.zeros((15, 16), dtype=np.int64)
    for m in range(15 * frames):
        offset = SLOT_SAMPLES * m + 2 * position
        q = ((start_hc + offset) % FRAME_SAMPLES) // SLOT_SAMPLES
        energy = ssc_window(samples_i, samples_q, start + offset, shift)
        if m < 15:
            accumulated[q] = energy
        else:
            accumulated[q] = saturate(accumulated[q] + energy)
    return accumulated


def decode(accumulated):
    """(g, s, M) with the largest metric, first in order of g then s."""
    slots = np.arange(15)
    best = None
    for g in range(64):
        for s in range(15):
            metric = int(accumulated[slots, ALLOCATION[g, (slots - s) % 15]].sum())
            if best is None or metric > best[2]:
                best = (g, s, metric)
    return best


def step2_end(start, positions, frames):
    """Sample index of the last sample that step 2 reads."""
    return start + SLOT_SAMPLES * (15 * frames - 1) + 2 * max(positions) + 511


# --------------------------------------------------------------------------
# Dwells
# --------------------------------------------------------------------------

def dwell_start(timing, capture_start):
    """First symbol boundary u in the buffer and its code phase k0."""
    u = (timing - capture_start) % 512
    phase = ((capture_start + u - timing) % FRAME_SAMPLES) >> 1
    return u, phase


def despread(buffer_i, buffer_q, first, code_i, code_q):
    """E of one despreader whose chip k reads buffer sample first + 2k."""
    index = first + 2 * np.arange(DWELL_CHIPS)
    samples_i = buffer_i[index]
    samples_q = buffer_q[index]
    despread_i = samples_i * code_i + samples_q * code_q
    despread_q = samples_q * code_i - samples_i * code_q
    sum_i = despread_i.reshape(6, SYMBOL_CHIPS).sum(axis=1)
    sum_q = despread_q.reshape(6, SYMBOL_CHIPS).sum(axis=1)
    return int(((sum_i * sum_i + sum_q * sum_q) >> 8).sum())


def passes(desp_per_gen):
    return -(-WINDOW_SIZE // (8 * desp_per_gen))


def verification(capture, group, frame_timing, desp_per_gen, ver_thr):
    """Verification dwell of group G at frame timing T."""
    buffer_i, buffer_q, capture_start, power = capture
    timing = (frame_timing - desp_per_gen // 2) % FRAME_SAMPLES
    u, phase = dwell_start(timing, capture_start)

    energies = []
    for i in range(8):
        code_i, code_q = gold.code_chips(16 * (8 * group + i), phase, DWELL_CHIPS)
        energies.append([despread(buffer_i, buffer_q, u + d, code_i, code_q) for d in range(desp_per_gen)])

    best_per_code = [max(row) for row in energies]
    offsets = [row.index(max(row)) for row in energies]
    best_code = best_per_code.index(max(best_per_code))
    best = best_per_code[best_code]
    others = sum(best_per_code) - best
    verified = 112 * best > ver_thr * others
    if best == 0 or power == 0:
        ecio = ECIO_NONE
    else:
        ecio = ecio_q8(4 * best, 3 * power) & 0xFFFF
    return {
        "verified": verified,
        "code_index": best_code,
        "offset": offsets[best_code],
        "timing": (timing + offsets[best_code]) % FRAME_SAMPLES,
        "energy": best,
        "others": others,
        "ecio": ecio,
        "group": group,
        "code": 16 * (8 * group + best_code),
        "capture_start": capture_start,
    }


def path_search(capture, code, window_start, desp_per_gen, prf_shift, path_thr):
    """Path search of code n over the window W to W + 127."""
    buffer_i, buffer_q, capture_start, power = capture
    u, phase = dwell_start(window_start, capture_start)
    code_i, code_q = gold.code_chips(code, phase, DWELL_CHIPS)

    span = 8 * desp_per_gen
    energies = []
    for p in range(passes(desp_per_gen)):
        for tap in range(span):
            energies.append(despread(buffer_i, buffer_q, u + span * p + tap, code_i, code_q))
    profile = [min(ENERGY_MAX, e >> prf_shift) for e in energies[:WINDOW_SIZE]]

    floor = (3 * power) >> (10 + prf_shift)
    paths = [p for p in range(WINDOW_SIZE) if 16 * profile[p] > path_thr * floor]
    s0 = sum(profile[p] for p in paths)
    s1 = sum(profile[p] * p for p in paths)
    s2 = sum(profile[p] * p * p for p in paths)
    if s0:
        spread = math.isqrt((256 * (s0 * s2 - s1 * s1)) // (s0 * s0))
    else:
        spread = 0
    strongest = max(paths, key=lambda p: (profile[p], -p)) if paths else 0
    if s0 == 0 or power == 0:
        ecio = ECIO_NONE
    else:
        ecio = ecio_q8((1 << (2 + prf_shift)) * s0, 3 * power) & 0xFFFF
    return {
        "code": code,
        "window_start": window_start,
        "profile": profile,
        "paths": len(paths),
        "detected": paths,
        "strongest": strongest,
        "strongest_value": profile[strongest] if paths else 0,
        "spread": spread,
        "ecio": ecio,
        "floor": min(floor, ENERGY_MAX),
        "capture_start": capture_start,
    }

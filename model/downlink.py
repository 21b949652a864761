# ==========================================================================
# downlink.py : synthetic WCDMA downlink at two samples per chip
# ==========================================================================

import dataclasses
import functools

import numpy as np

import gold
from tables import FRAME_CHIPS, FRAME_SAMPLES, PSC, SLOT_CHIPS, SSC_ALLOCATION, ssc_chips

SAMPLE_MIN = -8
SAMPLE_MAX = 7


@dataclasses.dataclass
class Path:
    delay: int                   # half-chips after the cell's frame timing
    gain: float                  # amplitude in sample units
    phase: float = 0.0           # radians


@dataclasses.dataclass
class Cell:
    primary: int                 # primary scrambling code index, 0 to 511
    timing: int                  # half-chip of the time-base frame where frame 0 starts
    paths: list = dataclasses.field(default_factory=lambda: [Path(0, 1.0)])
    cpich: float = 1.0
    psc: float = 1.0
    ssc: float = 1.0
    data: float = 0.0
    data_sf: int = 128
    data_code: int = 5
    data_seed: int = 1

    @property
    def code(self):
        return 16 * self.primary

    @property
    def group(self):
        return self.primary // 8


def ovsf(spreading_factor, number):
    code = np.ones(1, dtype=np.int64)
    length = 1
    while length < spreading_factor:
        length *= 2
        bit = (number * length // spreading_factor) & 1
        code = np.concatenate([code, -code if bit else code])
    return code


@functools.lru_cache(maxsize=64)
def frame_chips(primary, cpich, psc, ssc):
    """CPICH, P-SCH and S-SCH chips of one frame of a cell, complex."""
    code_i, code_q = gold.frame_code(16 * primary)
    chips = cpich * (1 + 1j) * (code_i + 1j * code_q)

    sync = np.array(PSC, dtype=np.float64)
    for slot in range(15):
        number = SSC_ALLOCATION[primary // 8][slot]
        start = slot * SLOT_CHIPS
        chips[start:start + 256] += (1 + 1j) * (psc * sync + ssc * np.array(ssc_chips(number)))
    chips.flags.writeable = False
    return chips


def chip_values(cell, chip, symbols, first_symbol):
    frame = frame_chips(cell.primary, cell.cpich, cell.psc, cell.ssc)
    values = frame[chip % FRAME_CHIPS]
    if cell.data:
        code_i, code_q = gold.frame_code(cell.code)
        phase = chip % FRAME_CHIPS
        spreading = ovsf(cell.data_sf, cell.data_code)[chip % cell.data_sf]
        data = symbols[chip // cell.data_sf - first_symbol]
        values = values + cell.data * data * spreading * (code_i[phase] + 1j * code_q[phase])
    return values


def render(cells, first, count, noise, seed):
    """Complex baseband for time base samples first to first + count - 1.

    Chips are shaped by linear interpolation, so a path gives its full
    amplitude at its own half-chip and half of it at each neighbour.
    """
    rng = np.random.default_rng(seed)
    n = first + np.arange(count)
    signal = np.zeros(count, dtype=np.complex128)

    for cell in cells:
        lowest = first - cell.timing - max(p.delay for p in cell.paths) - FRAME_SAMPLES
        highest = first + count - cell.timing + FRAME_SAMPLES
        first_symbol = (lowest // 2) // cell.data_sf - 1
        last_symbol = (highest // 2) // cell.data_sf + 2
        data_rng = np.random.default_rng(cell.data_seed)
        bits = data_rng.integers(0, 2, size=(last_symbol - first_symbol, 2))
        symbols = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)

        for path in cell.paths:
            t = n - cell.timing - path.delay
            chip = t >> 1
            odd = (t & 1).astype(bool)
            value = chip_values(cell, chip, symbols, first_symbol)
            following = chip_values(cell, chip + 1, symbols, first_symbol)
            value = np.where(odd, 0.5 * (value + following), value)
            signal += path.gain * np.exp(1j * path.phase) * value

    if noise:
        signal += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return signal


def quantize(signal):
    samples_i = np.clip(np.rint(signal.real), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    samples_q = np.clip(np.rint(signal.imag), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return samples_i, samples_q


def samples(cells, count, noise, seed, first=0):
    """4-bit I and Q samples of the downlink, with saturation."""
    return quantize(render(cells, first, count, noise, seed))

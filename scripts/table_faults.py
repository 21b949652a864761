#!/usr/bin/env python3
# ==========================================================================
# table_faults.py : SSC allocation entries whose change a STEP2 report shows
# ==========================================================================
"""Counts the single-entry changes of the SSC allocation table that leave
every STEP2 report of the given testbench cases as it is.

For each search round of a case, the script takes the round's capture start
and the STEP1 positions from the expected reports, computes each
candidate's secondary sync energies A(q, k) from the case's samples with the
reference model's arithmetic, and checks that the model's decode gives the
STEP2 words that the case expects. It then replaces each entry (g, t) of the
table in turn by each of the 15 other SSC numbers, decodes every candidate
again and counts the changes after which no STEP2 word differs. The script
fails when any change is unseen, or when a case can't be read or its STEP2
words are not reproduced. It reads the cases only: the RTL is not run.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import search  # noqa: E402
import srch  # noqa: E402
from tables import FRAME_SAMPLES, SLOT_SAMPLES, SSC_ALLOCATION  # noqa: E402

SLOTS = np.arange(15)


class CaseError(Exception):
    pass


def signed4(value):
    return value - 16 if value & 8 else value


def read_samples(folder):
    samples_i, samples_q = [], []
    for line in (folder / "samples.hex").read_text().split():
        word = int(line, 16)
        if word & 0x100:
            samples_i.append(signed4((word >> 4) & 0xF))
            samples_q.append(signed4(word & 0xF))
        elif samples_i:
            raise CaseError("%s: a gap in the samples, which the script does not place" % folder.name)
    return np.array(samples_i, dtype=np.int64), np.array(samples_q, dtype=np.int64)


def read_packets(folder):
    """(gate, words) of each packet."""
    packets, words = [], []
    for line in (folder / "packets.hex").read_text().split():
        word = int(line, 16)
        words.append(word & 0xFFFFFFFF)
        if word >> 32 & 1:
            packets.append(((word >> 40) & 0x7FFFFF, words))
            words = []
    if words:
        raise CaseError("%s: a packet without its last word" % folder.name)
    return packets


def read_reports(folder):
    reports, words = [], []
    for line in (folder / "expected.hex").read_text().split():
        word = int(line, 16)
        words.append(word & 0xFFFFFFFF)
        if word >> 32 & 1:
            reports.append(words)
            words = []
    if words:
        raise CaseError("%s: a report without its last word" % folder.name)
    return reports


def metrics(energy, allocation):
    """M(g, s) of one candidate for a table of code indices (SSC number - 1)."""
    return energy[SLOTS[None, None, :], allocation[:, (SLOTS[None, :] - SLOTS[:, None]) % 15]].sum(axis=2)


def decode(table):
    """(g, s, M) with the largest metric, first in order of g then s."""
    best = int(np.argmax(table))
    g, s = divmod(best, 15)
    return g, s, int(table[g, s])


def candidates(folder):
    """A(q, k) and the expected (g, s, M) of every candidate of every round."""
    samples_i, samples_q = read_samples(folder)
    packets = read_packets(folder)
    reports = read_reports(folder)
    opcodes = [words[0] >> 24 for _, words in packets]
    if srch.OP_WRITE in opcodes:
        raise CaseError("%s: a WRITE packet, while the script takes the reset settings of PSC and SSC"
                        % folder.name)
    frames = srch.RESET_VALUES[srch.REG_SSC] & 0xF
    shift = (srch.RESET_VALUES[srch.REG_SSC] >> 8) & 0xF
    found = []
    for gate, words in packets:
        if words[0] >> 24 != srch.OP_SEARCH:
            continue
        tag = words[0] & 0xFFFF
        own = {}
        for report in reports:
            if report[0] & 0xFFFF == tag:
                own.setdefault(report[0] >> 24, report[1:])
        if not all(kind in own for kind in (srch.RPT_STEP1, srch.RPT_CAPTURE, srch.RPT_STEP2)):
            raise CaseError("%s: round of tag %d without STEP1, CAPTURE and STEP2" % (folder.name, tag))
        start_hc = own[srch.RPT_CAPTURE][0]
        start = gate + (start_hc - gate) % FRAME_SAMPLES
        positions = [word >> 16 for word in own[srch.RPT_STEP1]]
        step2 = own[srch.RPT_STEP2]
        for index, position in enumerate(positions):
            energy = search.code_energy(samples_i, samples_q, start, start_hc, position, frames, shift)
            g, s, metric = decode(metrics(energy, search.ALLOCATION))
            word = (g << 26) | (s << 22) | (SLOT_SAMPLES * s + 2 * position)
            if [word, metric] != step2[2 * index:2 * index + 2]:
                raise CaseError("%s: round of tag %d, candidate %d decodes to %08x %08x, the case expects "
                                "%08x %08x" % (folder.name, tag, index, word, metric, *step2[2 * index:2 * index + 2]))
            found.append((energy, (g, s, metric)))
    if not found:
        raise CaseError("%s: no search round" % folder.name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("cases", nargs="+", type=pathlib.Path, help="case folders")
    parser.add_argument("--list", type=int, default=10, help="unseen changes to print")
    args = parser.parse_args()

    try:
        found = [item for folder in args.cases for item in candidates(folder)]
    except (CaseError, OSError, ValueError) as error:
        print("TABLE FAULTS ERROR %s" % error)
        return 1
    winners = sorted({g for _, (g, _, _) in found})
    print("%d candidates in %d cases, winning rows %d of 64" % (len(found), len(args.cases), len(winners)))

    allocation = search.ALLOCATION
    tables = [metrics(energy, allocation) for energy, _ in found]
    unseen = []
    changes = 0
    for g in range(64):
        for t in range(15):
            for code in range(16):
                if code == allocation[g, t]:
                    continue
                changes += 1
                row = allocation[g:g + 1].copy()
                row[0, t] = code
                seen = False
                for (energy, expected), table in zip(found, tables):
                    changed = table.copy()
                    changed[g] = metrics(energy, row)[0]
                    if decode(changed) != expected:
                        seen = True
                        break
                if not seen:
                    unseen.append((g, t, code + 1))
    print("%d single-entry changes, %d leave every STEP2 word as it is" % (changes, len(unseen)))
    for g, t, number in unseen[:args.list]:
        print("  group %d slot %d: SSC %d instead of %d" % (g, t, number, SSC_ALLOCATION[g][t]))
    print("TABLE FAULTS %s" % ("PASS" if not unseen else "FAIL"))
    return 0 if not unseen else 1


if __name__ == "__main__":
    sys.exit(main())

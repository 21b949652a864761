#!/usr/bin/env python3
# ==========================================================================
# cycles.py : dwell cycle estimates against DESP_PER_GEN
# ==========================================================================

import sys

CHIPS          = 1536
PATH_LIMIT     = 4500
VERIFY_LIMIT   = 2300
ALLOWANCE      = 500             # last drain, profile write and metrics
SPARE          = 300
WINDOW         = 128
DECODER_TERMS  = 8 * 64 * 15 * 15
DECODER_LIMIT  = 120000


def passes(dpg):
    return -(-WINDOW // (8 * dpg))


def lpass(dpg):
    return CHIPS + 4 * dpg + 8


def path_cycles(dpg):
    return passes(dpg) * lpass(dpg) + ALLOWANCE


def verify_cycles(dpg):
    return lpass(dpg) + ALLOWANCE


def scaled_limit(dpg):
    return PATH_LIMIT * 8 // dpg


def load_gap(dpg, count):
    return count * (CHIPS + 4 * dpg + 16)


def main():
    print("%-12s %6s %6s %11s %12s %8s %13s %8s" % ("DESP_PER_GEN", "Passes", "Lpass", "Path cycles",
                                                    "Scaled limit", "Accepted", "Verify cycles", "Path gap"))
    for dpg in range(4, 13):
        accepted = "yes" if scaled_limit(dpg) - path_cycles(dpg) >= SPARE else "no"
        print("%-12d %6d %6s %11s %12s %8s %13s %8s" % (
            dpg, passes(dpg), format(lpass(dpg), ","), format(path_cycles(dpg), ","),
            format(scaled_limit(dpg), ","), accepted, format(verify_cycles(dpg), ","),
            format(load_gap(dpg, passes(dpg)), ",")))
    print()
    print("Verification limit %s cycles, decoder %s of %s cycles" % (
        format(VERIFY_LIMIT, ","), format(DECODER_TERMS, ","), format(DECODER_LIMIT, ",")))
    return 0


if __name__ == "__main__":
    sys.exit(main())

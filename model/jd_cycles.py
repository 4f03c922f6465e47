#!/usr/bin/env python3
# =============================================================================
# jd_cycles.py: cycle estimate of the slot schedule
# =============================================================================

import argparse
import sys

import jd_model as jd

# =============================================================================
# Schedule constants
# =============================================================================

# These figures are estimates of the RTL schedule. Replace each one with the
# count that the testbench measures once the unit runs.
LANES = 4
ACCUMULATORS = 4
CYCLE_LIMIT = 125000
REVIEW_LIMIT = 118000

# A phase fills the SRAM read (3), the lane read (6) and the write-back.
SLOT_START = 4
PHASE_FILL = 10
RESPONSE_FILL = 64
BLOCK_GAP = 4
GROUP_GAP = 4
COLUMN_LATENCY = 9
PIVOT_LOOP = 9
ROW_GAP = 10
RECURRENCE = 6
SYMBOL_GAP = 4
RANK_FILL = 16

PLAN_BUDGET = [
    ("response generation", 8960),
    ("correlation", 17600),
    ("matched filter", 44000),
    ("factorization", 20800),
    ("substitution", 20000),
    ("statistics, ranking, cancellation", 3600),
    ("symbol output", 0),
]


def ceil_div(a, b):
    return -(-a // b)


# =============================================================================
# Front end, per antenna
# =============================================================================

def response_cycles(codes):
    if codes == 0:
        return 0
    return PHASE_FILL + RESPONSE_FILL + jd.RESPONSE_LENGTH * codes


def correlation_cycles(codes):
    """4 x 4 outer-product blocks, four cycles per chip."""
    if codes == 0:
        return 0
    groups = ceil_div(codes, ACCUMULATORS)
    t0_blocks = groups * (groups + 1) // 2
    t1_blocks = groups * groups
    t0 = t0_blocks * (ACCUMULATORS * jd.RESPONSE_LENGTH + BLOCK_GAP)
    t1 = t1_blocks * (ACCUMULATORS * (jd.RESPONSE_LENGTH - jd.SPREAD) + BLOCK_GAP)
    return PHASE_FILL + t0 + t1


def matched_filter_cycles(codes, tail_pairing=False):
    """Four symbols on the lanes by four codes in the accumulators.

    With tail pairing the last two symbols take eight codes at once, the
    second four fed from the other read port of the response memory.
    """
    if codes == 0:
        return 0
    groups = ceil_div(codes, ACCUMULATORS)
    per_group = ACCUMULATORS * jd.RESPONSE_LENGTH + GROUP_GAP
    full = jd.SYMBOLS // LANES
    if tail_pairing and jd.SYMBOLS % LANES and jd.SYMBOLS % LANES <= LANES // 2:
        tail = ceil_div(groups, 2)
    else:
        tail = groups if jd.SYMBOLS % LANES else 0
    return PHASE_FILL + (full * groups + tail) * per_group


# =============================================================================
# Back end, per stage
# =============================================================================

def factorization_cycles(order):
    """Five block rows, column by column, bounded by the lanes or the pivot loop."""
    total = 0
    for r in range(jd.BLOCK_ROWS):
        total += ROW_GAP
        if r >= 1:
            for q in range(order):
                total += max(ceil_div(order * q, LANES), COLUMN_LATENCY)
        coupled = order if r >= 1 else 0
        for q in range(order):
            work = (order - q) * (coupled + q)
            total += max(ceil_div(work, LANES), PIVOT_LOOP + 1)
    return PHASE_FILL + total


def substitution_cycles(order):
    """Forward and backward, bounded by the lanes or by the recurrence."""
    total = 0
    for n in range(jd.SYMBOLS):
        coupled = order * order if n >= 1 else 0
        work = coupled + order * (order - 1) // 2
        total += max(ceil_div(work, LANES), order * RECURRENCE) + SYMBOL_GAP
    return 2 * (PHASE_FILL + total)


def selection_cycles(order, picked):
    """Statistics, ranking and cancellation of one stage, and the output left over.

    The picked codes' symbols leave while the cancellation runs.
    """
    statistics = ceil_div(jd.SYMBOLS * order, LANES)
    ranking = RANK_FILL + picked * order
    pairs = (order - picked) * jd.SYMBOLS
    cancellation = ceil_div(pairs, LANES * ACCUMULATORS) * ACCUMULATORS * 3 * picked
    output = picked * jd.SYMBOLS
    return PHASE_FILL + statistics + ranking + cancellation, max(0, output - cancellation)


# =============================================================================
# Slot
# =============================================================================

def slot_phases(codes, c, tail_pairing=False):
    """Cycles per phase of a slot with this many active codes."""
    c = min(8, max(4, c))
    phases = dict((name, 0) for name, _ in PLAN_BUDGET)
    for field in range(jd.FIELDS):
        for antenna in range(jd.ANTENNAS):
            phases["response generation"] += response_cycles(codes)
            if field == 0:
                phases["correlation"] += correlation_cycles(codes)
            phases["matched filter"] += matched_filter_cycles(codes, tail_pairing)
        order = codes
        for stage in range(jd.STAGES):
            if order == 0:
                break
            phases["factorization"] += factorization_cycles(order)
            phases["substitution"] += substitution_cycles(order)
            if stage < jd.STAGES - 1:
                picked = min(c, order)
                selection, output = selection_cycles(order, picked)
                phases["statistics, ranking, cancellation"] += selection
                phases["symbol output"] += output
                order -= picked
            else:
                phases["symbol output"] += order * jd.SYMBOLS
    return phases


def slot_cycles(codes, c, tail_pairing=False):
    total = SLOT_START + sum(slot_phases(codes, c, tail_pairing).values())
    samples = jd.FIELDS * jd.ANTENNAS * jd.FIELD_SAMPLES
    return max(total, SLOT_START + samples)


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Cycle estimate of the slot schedule.")
    parser.add_argument("--tail-pairing", action="store_true",
                        help="last two symbols of the matched filter take eight codes")
    arguments = parser.parse_args()
    pairing = arguments.tail_pairing

    print("Estimates of the schedule, not measurements (%d lanes%s)."
          % (LANES, ", tail pairing" if pairing else ""))
    print()
    print("Fully loaded slot, 16 codes, C = 4")
    print("%-36s %9s %9s" % ("phase", "model", "plan"))
    phases = slot_phases(16, 4, pairing)
    for name, budget in PLAN_BUDGET:
        print("%-36s %9d %9d" % (name, phases[name], budget))
    print("%-36s %9d %9d" % ("total with start", slot_cycles(16, 4, pairing),
                             sum(budget for _, budget in PLAN_BUDGET)))
    print()

    print("Slot cycles by active codes (rows) and C (columns)")
    print("codes " + "".join("%9s" % ("C=%d" % c) for c in range(4, 9)))
    worst = (0, 0, 0)
    for codes in range(1, jd.CODES + 1):
        row = [slot_cycles(codes, c, pairing) for c in range(4, 9)]
        print("%5d " % codes + "".join("%9d" % cycles for cycles in row))
        for c, cycles in zip(range(4, 9), row):
            worst = max(worst, (cycles, codes, c))
    cycles, codes, c = worst
    print()
    print("slowest slot %d cycles (%d codes, C = %d), limit %d, margin %.1f%%"
          % (cycles, codes, c, CYCLE_LIMIT, 100.0 * (CYCLE_LIMIT - cycles) / CYCLE_LIMIT))
    if cycles > REVIEW_LIMIT:
        print("above %d: the plan asks for the sample window's double buffer first"
              % REVIEW_LIMIT)
    print()

    used, highest = jd.check_factor_map(jd.CODES)
    print("factor words per bank (16 codes, five block rows): "
          + ", ".join("bank %d %d" % (bank, count) for bank, count in enumerate(used))
          + "; highest word %d" % max(highest))
    return 0 if cycles <= CYCLE_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())

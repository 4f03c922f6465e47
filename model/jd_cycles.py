#!/usr/bin/env python3
# =============================================================================
# jd_cycles.py: cycle count of the slot schedule
# =============================================================================

import argparse
import os
import sys

import jd_model as jd

# Counts measured on the RTL. The pivot unit starts each factorization job once
# its operands are ready, and no rule of the order gives the count.
from jd_cycles_tables import FACTORIZATION, PASS_MEASURED

# =============================================================================
# Schedule constants
# =============================================================================

LANES = 4
CYCLE_LIMIT = 125000
REVIEW_LIMIT = 118000

# Front end
GROUP_SIZE = 4
RESPONSE_START = 9
BLOCK_PROLOGUE = 6
CHIP_STEP = 4
LANE_GROUPS = jd.SYMBOLS // LANES
GROUP_END = 1
DRAIN = 23

# Back end
SLOT_START = 1
HANDOVER = 1
CLOSE = 1
STAGE_START = 18
RECURRENCE = 6
PASS_START = 7
STATISTICS_START = 8
SEND_START = 5
SYMBOL_GROUPS = -(-jd.SYMBOLS // LANES)
TERMS = 3
CANCEL_TAIL = 15

PLAN_BUDGET = [
    ("response generation", 8960),
    ("correlation blocks", 17600),
    ("matched filter", 44000),
    ("write-back drain", 0),
    ("factorization", 20800),
    ("substitution", 20000),
    ("statistics, ranking, cancellation and symbols", 3600),
    ("slot and stage starts", 0),
]

# Slots of the bench runs and the counts that they measured on the RTL:
# run, case, codes moved to (0 for none), cycles
BENCH_SLOTS = [
    ("workload", "workload", 0x0000, 116546),
    ("c8", "c8", 0x0000, 103880),
    ("few", "few", 0x0000, 50816),
    ("few", "few", 0x6100, 32576),
    ("zf", "zf", 0x0000, 80172),
    ("zf", "rail16", 0x0000, 116546),
    ("clip", "clip", 0x0000, 70418),
    ("clip", "rail", 0x0000, 80170),
    ("clip", "rail_return", 0x0000, 52162),
]


# =============================================================================
# Front end, per antenna
# =============================================================================

def groups_of(codes):
    return sorted({k // GROUP_SIZE for k in codes})


def block_cycles(steps):
    return BLOCK_PROLOGUE + CHIP_STEP * steps


def response_cycles(codes):
    return jd.RESPONSE_LENGTH * len(codes) + RESPONSE_START


def correlation_cycles(codes):
    groups = len(groups_of(codes))
    t0 = groups * (groups + 1) // 2 * block_cycles(jd.RESPONSE_LENGTH)
    t1 = groups * groups * block_cycles(jd.RESPONSE_LENGTH - jd.SPREAD)
    return t0 + t1


def matched_filter_cycles(codes):
    """Five symbol groups on the lanes, then symbols 20 and 21 two code groups a block."""
    groups = len(groups_of(codes))
    block = block_cycles(jd.RESPONSE_LENGTH)
    pairs = (groups + 1) // 2
    return LANE_GROUPS * (groups * block + GROUP_END) + pairs * block + GROUP_END


def drain_cycles(codes):
    """Write-back after the last block of a field.

    The last block pairs the two highest code groups when their number is
    even, and its last store, of code 4g + 3 of the highest group g, then
    adds a cycle.
    """
    groups = groups_of(codes)
    last_code = GROUP_SIZE * groups[-1] + GROUP_SIZE - 1
    if len(groups) % 2 == 0 and last_code in codes:
        return DRAIN + 1
    return DRAIN


# =============================================================================
# Back end, per stage
# =============================================================================

def factorization_cycles(order):
    return FACTORIZATION[order]


def substitution_cycles(order):
    """Forward and backward pass, six cycles an unknown except at 13 to 15 codes."""
    one_pass = PASS_MEASURED.get(order, jd.SYMBOLS * RECURRENCE * order + PASS_START)
    return 2 * one_pass


def statistics_cycles(order):
    return jd.SYMBOLS * order + STATISTICS_START


def send_cycles(sent):
    return jd.SYMBOLS * sent + SEND_START


def cancellation_cycles(order, picks, early):
    """One op a cycle, and a cycle for each pick met before the last remaining code."""
    return SYMBOL_GROUPS * TERMS * picks * (order - picks) + early + CANCEL_TAIL


def early_picks(picked, order):
    last = max(q for q in range(order) if q not in picked)
    return sum(1 for q in picked if q < last)


# =============================================================================
# Slot
# =============================================================================

def slot_phases(codes, c, picks=None):
    """Cycles per phase of a slot with these active codes.

    picks gives the picked positions of each stage of each field, as the
    reference model ranks them. Without it every pick is taken to come
    before the last remaining code, which is the longer case.
    """
    codes = sorted(codes)
    if not codes:
        raise ValueError("the cycle count covers 1 to 16 active codes")
    c = min(8, max(4, c))
    phases = dict((name, 0) for name, _ in PLAN_BUDGET)

    # The slot ends with its last symbol, in the last field's closing cycle.
    phases["slot and stage starts"] += SLOT_START - CLOSE

    for field in range(jd.FIELDS):
        for antenna in range(jd.ANTENNAS):
            phases["response generation"] += response_cycles(codes)
            if field == 0:
                phases["correlation blocks"] += correlation_cycles(codes)
            phases["matched filter"] += matched_filter_cycles(codes)
        phases["write-back drain"] += drain_cycles(codes)
        phases["slot and stage starts"] += HANDOVER

        order = len(codes)
        for stage in range(jd.STAGES):
            if order == 0:
                break
            phases["slot and stage starts"] += STAGE_START
            phases["factorization"] += factorization_cycles(order)
            phases["substitution"] += substitution_cycles(order)
            if stage == jd.STAGES - 1:
                selection = send_cycles(order) + CLOSE
                phases["statistics, ranking, cancellation and symbols"] += selection
                break

            chosen = min(c, order)
            selection = statistics_cycles(order) + send_cycles(chosen)
            if chosen == order:
                selection += CLOSE
            elif picks is None:
                selection += cancellation_cycles(order, chosen, chosen)
            else:
                selection += cancellation_cycles(order, chosen,
                                                 early_picks(picks[field][stage], order))
            phases["statistics, ranking, cancellation and symbols"] += selection
            order -= chosen
    return phases


def longest_codes(count):
    """Codes of the longest slot of a count, in as many code groups as they fill.

    Each group holds its code 4g + 3 first, so the drain takes its extra cycle.
    """
    return sorted([3, 7, 11, 15, 2, 6, 10, 14, 1, 5, 9, 13, 0, 4, 8, 12][:count])


def slot_cycles(count, c):
    """Longest slot with this many active codes."""
    return sum(slot_phases(longest_codes(count), c).values())


def case_cycles(directory, moved=0):
    """Slot of a case, with its code groups and the reference model's picks.

    Moving the codes keeps their order, so the picked positions stay.
    """
    config, result = jd.slot_from_case(directory)
    codes = config.active()
    if moved:
        codes = [k for k in range(jd.CODES) if (moved >> k) & 1]
    picks = [[record["picked"] for record in result.stages
              if record["field"] == field and "picked" in record]
             for field in range(jd.FIELDS)]
    return sum(slot_phases(codes, config.c, picks).values())


# =============================================================================
# Report and check
# =============================================================================

def report():
    print("Cycle count of the slot schedule with four lanes, samples offered and")
    print("symbols taken in every cycle")
    print()
    print("Fully loaded slot, 16 codes, C = 4")
    print("%-48s %9s %9s" % ("phase", "model", "plan"))
    phases = slot_phases(range(jd.CODES), 4)
    for name, budget in PLAN_BUDGET:
        print("%-48s %9d %9d" % (name, phases[name], budget))
    print("%-48s %9d %9d" % ("slot", sum(phases.values()),
                             sum(budget for _, budget in PLAN_BUDGET)))
    print()

    print("Longest slot by active codes (rows) and C (columns)")
    print("codes " + "".join("%9s" % ("C=%d" % c) for c in range(4, 9)))
    worst = (0, 0, 0)
    for count in range(1, jd.CODES + 1):
        row = [slot_cycles(count, c) for c in range(4, 9)]
        print("%5d " % count + "".join("%9d" % cycles for cycles in row))
        for c, cycles in zip(range(4, 9), row):
            worst = max(worst, (cycles, count, c))
    cycles, count, c = worst
    print()
    print("slowest slot %d cycles (%d codes, C = %d), limit %d, margin %.1f%%"
          % (cycles, count, c, CYCLE_LIMIT, 100.0 * (CYCLE_LIMIT - cycles) / CYCLE_LIMIT))
    if cycles > REVIEW_LIMIT:
        print("above %d: the plan asks for the sample window's double buffer first"
              % REVIEW_LIMIT)
    print()

    used, highest = jd.check_factor_map(jd.CODES)
    print("factor words per bank (16 codes, five block rows): "
          + ", ".join("bank %d %d" % (bank, count) for bank, count in enumerate(used))
          + "; highest word %d" % max(highest))
    return 0 if cycles <= CYCLE_LIMIT else 1


def check(cases):
    """Every bench slot against the count that the bench run measured."""
    failures = 0
    print("%-9s %-9s %-7s %9s %9s %7s" % ("run", "case", "moved", "model", "bench", "diff"))
    for run, name, moved, measured in BENCH_SLOTS:
        directory = os.path.join(cases, name)
        if not os.path.isdir(directory):
            print("%-9s %-9s FAIL: no case folder %s" % (run, name, directory))
            failures += 1
            continue
        cycles = case_cycles(directory, moved)
        if cycles != measured:
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "match"
        print("%-9s %-9s %-7s %9d %9d %+7d  %s"
              % (run, name, "%04x" % moved if moved else "-", cycles, measured,
                 cycles - measured, verdict))
    print("%d slots, %d failed" % (len(BENCH_SLOTS), failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Cycle count of the slot schedule.")
    parser.add_argument("--check", action="store_true",
                        help="compare every bench slot with the count that its run measured")
    parser.add_argument("--cases", default=os.path.join(jd.repository_root(), "tests", "cases"),
                        help="folder of the cases (default: tests/cases)")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.cases)
    return report()


if __name__ == "__main__":
    sys.exit(main())

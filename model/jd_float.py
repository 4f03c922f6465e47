#!/usr/bin/env python3
# =============================================================================
# jd_float.py: double-precision slot for the fixed-point check
# =============================================================================

import argparse
import math
import sys

import numpy

import gen_cases
import jd_model as jd

# =============================================================================
# Block linear equalizer with successive cancellation
# =============================================================================


def response_matrix(config, che, antenna, codes):
    """Columns (n, p) hold code p's unrounded response shifted to symbol n."""
    order = len(codes)
    matrix = numpy.zeros((jd.FIELD_SAMPLES, jd.SYMBOLS * order), dtype=complex)
    for p, k in enumerate(codes):
        user = config.user[k]
        response = numpy.zeros(jd.RESPONSE_LENGTH, dtype=complex)
        for m in range(jd.RESPONSE_LENGTH):
            for q in range(max(0, m - jd.TAPS + 1), min(jd.SPREAD - 1, m) + 1):
                tap = che[jd.che_address(user, antenna, m - q)]
                response[m] += gen_cases.CHIP_VALUE[config.chip(k, q)] * complex(*tap)
        response /= 4.0
        for n in range(jd.SYMBOLS):
            matrix[jd.SPREAD * n:jd.SPREAD * n + jd.RESPONSE_LENGTH, n * order + p] = response
    return matrix


def float_slot(config, che, samples):
    """Soft symbols (code, i, q) in output order, scaled like the fixed-point d'.

    Also returns the first stage's soft symbols of every code and field.
    """
    codes_active = config.active()
    order = len(codes_active)
    first_stage = [{} for _ in range(jd.FIELDS)]
    if order == 0:
        return [], first_stage
    matrices = [response_matrix(config, che, a, codes_active) for a in range(jd.ANTENNAS)]
    correlation = sum(b.conj().T @ b for b in matrices) / 2.0 ** config.s_t
    symbols = []

    for field in range(jd.FIELDS):
        received = [numpy.array([complex(*v) for v in samples[field][a]])
                    for a in range(jd.ANTENNAS)]
        y = sum(b.conj().T @ e for b, e in zip(matrices, received))
        y /= 2.0 ** (config.s_y + config.s_z)

        positions = list(range(order))
        for stage in range(jd.STAGES):
            if not positions:
                break
            index = [n * order + p for n in range(jd.SYMBOLS) for p in positions]
            system = correlation[numpy.ix_(index, index)] + config.sigma2 * numpy.eye(len(index))
            d = numpy.linalg.lstsq(system, y[index], rcond=None)[0] * 2.0 ** 14
            d = d.reshape(jd.SYMBOLS, len(positions))
            if stage == 0:
                for i, p in enumerate(positions):
                    first_stage[field][codes_active[p]] = d[:, i]

            if stage < jd.STAGES - 1:
                s1 = numpy.sum(numpy.abs(d.real) + numpy.abs(d.imag), axis=0)
                s2 = numpy.sum(numpy.abs(d) ** 2, axis=0)
                key = [s1[i] ** 2 / s2[i] if s2[i] > 0 else 0.0 for i in range(len(positions))]
                ranked = sorted(range(len(positions)),
                                key=lambda i: (-key[i], codes_active[positions[i]]))
                picked = ranked[:min(config.c, len(positions))]
            else:
                picked = list(range(len(positions)))
            for i in picked:
                for n in range(jd.SYMBOLS):
                    symbols.append((codes_active[positions[i]], d[n, i].real, d[n, i].imag))
            if stage == jd.STAGES - 1:
                break

            # cancel the picked decisions from y of the rest
            remaining = [i for i in range(len(positions)) if i not in picked]
            amplitude = s1 / (2.0 * jd.SYMBOLS)
            decisions = numpy.where(d.real == 0, 1, numpy.sign(d.real)) \
                + 1j * numpy.where(d.imag == 0, 1, numpy.sign(d.imag))
            rest_index = [n * order + positions[i] for n in range(jd.SYMBOLS) for i in remaining]
            picked_index = [n * order + positions[i] for n in range(jd.SYMBOLS) for i in picked]
            v = (decisions[:, picked] * amplitude[picked]).reshape(-1)
            y[rest_index] -= correlation[numpy.ix_(rest_index, picked_index)] @ v / 2.0 ** 14
            positions = [positions[i] for i in remaining]
    return symbols, first_stage


# =============================================================================
# Comparison
# =============================================================================

def compare(slot):
    """Errors of both results, and the first stage's signal to fixed-point error.

    The later stages are left out of the error power because the two
    rankings can pick different codes when their estimates are close.
    """
    config = slot["config"]
    result = jd.run_slot(config, slot["che"], slot["samples"])
    floating, first_stage = float_slot(config, slot["che"], slot["samples"])
    fixed_errors = gen_cases.symbol_errors(slot, result.symbols)
    float_errors = gen_cases.symbol_errors(slot, floating)

    difference = 0.0
    level = 0.0
    for record in result.stages:
        if record["stage"] != 0:
            continue
        for p, code in enumerate(record["codes"]):
            for n in range(jd.SYMBOLS):
                exact = first_stage[record["field"]][code][n]
                fixed = complex(*record["d"][n][p])
                difference += abs(fixed - exact) ** 2
                level += abs(exact) ** 2
    ratio = 10.0 * math.log10(level / difference) if difference else float("inf")
    return fixed_errors, float_errors, ratio


def main():
    parser = argparse.ArgumentParser(description="Symbol error rate of the fixed-point "
                                     "and double-precision slot.")
    parser.add_argument("--case", action="append",
                        help="scenario name (default: every case of gen_cases.py)")
    parser.add_argument("--slots", type=int, default=1,
                        help="slots per scenario; the first one is the committed case")
    parser.add_argument("--snr", type=float, help="replace the scenarios' SNR in dB")
    arguments = parser.parse_args()

    print("%-9s %5s %19s %19s %8s" % ("case", "slots", "fixed SER", "float SER", "SQNR dB"))
    for name in arguments.case or list(gen_cases.CASES):
        spec = dict(gen_cases.CASES[name])
        if arguments.snr is not None:
            spec["snr_db"] = arguments.snr
        totals = [0, 0, 0, 0]
        ratios = []
        for slot_index in range(arguments.slots):
            slot = gen_cases.build(spec, spec["seed"] + 1000 * slot_index)
            fixed_errors, float_errors, ratio = compare(slot)
            totals[0] += fixed_errors[0]
            totals[1] += fixed_errors[1]
            totals[2] += float_errors[0]
            totals[3] += float_errors[1]
            ratios.append(ratio)
        fixed_rate = totals[0] / totals[1] if totals[1] else 0.0
        float_rate = totals[2] / totals[3] if totals[3] else 0.0
        print("%-9s %5d %6d/%-6d %.4f %6d/%-6d %.4f %8.1f"
              % (name, arguments.slots, totals[0], totals[1], fixed_rate,
                 totals[2], totals[3], float_rate, min(ratios)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# gen_cases.py: slot scenarios and their test vectors
# =============================================================================

import argparse
import math
import os
import random
import sys

import jd_cycles
import jd_model as jd

# =============================================================================
# Scenarios
# =============================================================================

# Each case is one slot. Powers are the users' received powers in dB, and the
# SNR is the total received signal power per sample over the noise power.
CASES = {
    "workload": {
        "seed": 11,
        "codes": list(range(16)),
        "users": [k // 2 for k in range(16)],
        "power_db": [0.0, -1.0, -2.0, -3.0, -4.0, -5.0, -6.0, -7.0],
        "snr_db": 2.0,
        "c": 4,
        "s_y": 2,
    },
    "c8": {
        "seed": 12,
        "codes": list(range(16)),
        "users": [k % 8 for k in range(16)],
        "power_db": [-2.0, 0.0, -5.0, -1.0, -7.0, -3.0, -4.0, -6.0],
        "snr_db": 2.0,
        "c": 8,
        "s_y": 3,
    },
    "few": {
        "seed": 13,
        "codes": [2, 7, 11],
        "users": [3] * 8 + [6] * 8,
        "power_db": [-4.0, -4.0, -4.0, 0.0, -4.0, -4.0, -3.0, -4.0],
        "snr_db": 0.0,
        "c": 4,
        "s_y": 1,
    },
    "zf": {
        "seed": 14,
        "codes": [0, 1, 3, 4, 6, 9, 12, 15],
        "users": [0, 0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3],
        "power_db": [0.0, -2.0, -4.0, -6.0, 0.0, 0.0, 0.0, 0.0],
        "snr_db": 12.0,
        "c": 4,
        "s_y": 0,
        "zero_forcing": True,
    },
    # User 2 has an enabled code but no signal and an all-zero channel
    # estimate, so with SIGMA2 = 0 its pivot is zero and clips. The soft
    # symbols are about four times the usual size and the noise is high, so
    # y16, z' and d' all saturate somewhere.
    "clip": {
        "seed": 15,
        "codes": [1, 5, 9, 13],
        "users": [0, 0, 0, 0, 0, 1, 0, 0, 0, 2, 0, 0, 0, 0, 0, 0],
        "power_db": [0.0, -3.0, 0.0, -2.0, -2.0, -2.0, -2.0, -2.0],
        "snr_db": -6.0,
        "c": 4,
        "s_y": 4,
        "zero_forcing": True,
        "silent_users": [2],
        "gain": 4.0,
    },
    # User 2 is received 40 dB below the others, so its estimates round to
    # almost nothing. With SIGMA2 = 0 its pivot clips while its coupling to
    # the other codes stays, so the factor and z' reach their 16-bit rails
    # and many lane sums of the substitution pass the 32-bit rail.
    "rail": {
        "seed": 16,
        "codes": [0, 2, 4, 6, 8, 10, 12, 14],
        "users": [0, 0, 0, 0, 2, 0, 1, 0, 0, 0, 3, 0, 0, 0, 0, 0],
        "power_db": [0.0, -3.0, -40.0, -2.0, -2.0, -2.0, -2.0, -2.0],
        "snr_db": 6.0,
        "c": 4,
        "s_y": 4,
        "zero_forcing": True,
    },
    # As rail, with four codes of three users. Code 2's pivot clips, and in
    # the backward passes of stage 0 the partial lane sum of an odd unknown
    # in the chain passes the 32-bit rail while its last term brings the full
    # sum back to about 2^29 (18 unknowns over both fields), which only an
    # exact read of the partial sum gets right.
    "rail_return": {
        "seed": 169,
        "codes": [2, 3, 8, 12],
        "users": [0, 0, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0],
        "power_db": [0.0, -2.0, -40.0, -1.0, -1.0, 0.0, 0.0, 0.0],
        "snr_db": 0.0,
        "c": 4,
        "s_y": 4,
        "zero_forcing": True,
        "gain": 0.5,
    },
    # The workload's codes and users with zero forcing and user 2 received
    # 40 dB below the others. The blocks and y16 stay in range, while z' and
    # d' reach their rails and the lane sums of the substitution the 32-bit
    # rail, so the fully loaded slot also carries restarts.
    "rail16": {
        "seed": 17,
        "codes": list(range(16)),
        "users": [k // 2 for k in range(16)],
        "power_db": [0.0, -1.0, -40.0, -3.0, -4.0, -5.0, -6.0, -7.0],
        "snr_db": 6.0,
        "c": 4,
        "s_y": 4,
        "zero_forcing": True,
    },
}

# Slots of 1 to 16 active codes for the cycle tables. Each holds the codes of
# the longest slot of its count, so its first stage solves a system of that
# order. They are written into the build folder and are not test inputs.
SWEEP = {
    "sweep%02d" % count: {
        "seed": 100 + count,
        "codes": jd_cycles.longest_codes(count),
        "users": [k // 2 for k in range(jd.CODES)],
        "power_db": [0.0, -1.0, -2.0, -3.0, -4.0, -5.0, -6.0, -7.0],
        "snr_db": 6.0,
        "c": 4,
        "s_y": 2,
    }
    for count in range(1, jd.CODES + 1)
}

TAP_DECAY = 3.0
SAMPLE_PEAK = 1900.0
RESPONSE_PEAK = 0.75 * (1 << 17)
DIAGONAL_TARGET = 1 << 14
SYMBOL_GAIN = 2.0 ** -1.5
STALE_POWER_DB = -6.0

# =============================================================================
# Code table
# =============================================================================


def scrambling(rng):
    return [rng.randrange(4) for _ in range(jd.SPREAD)]


def chips_word(code, scramble):
    """Walsh row of the code index times the cell's scrambling in {1, j, -1, -j}."""
    word = 0
    for q in range(jd.SPREAD):
        walsh = bin(code & q).count("1") & 1
        word |= ((2 * walsh + scramble[q]) & 3) << (2 * q)
    return word


CHIP_VALUE = [1, 1j, -1, -1j]

# =============================================================================
# Slot construction
# =============================================================================


def build(spec, seed=None):
    """Registers, channel estimates, samples and the sent symbols of a slot."""
    rng = random.Random(spec["seed"] if seed is None else seed)
    codes = spec["codes"]
    users = spec["users"]
    silent = set(spec.get("silent_users", []))
    used_users = sorted({users[k] for k in codes})

    # code table
    scramble = scrambling(rng)
    chips = [chips_word(k, scramble) for k in range(jd.CODES)]

    # channels with a decaying power profile, stale estimates for idle users
    profile = [math.exp(-w / TAP_DECAY) for w in range(jd.TAPS)]
    norm = sum(profile)
    channel = {}
    for u in range(jd.USERS):
        if u in used_users:
            power = 10.0 ** (spec["power_db"][u] / 10.0)
        else:
            power = 10.0 ** (STALE_POWER_DB / 10.0)
        for a in range(jd.ANTENNAS):
            for w in range(jd.TAPS):
                sigma = math.sqrt(power * profile[w] / norm / 2.0)
                value = complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))
                channel[u, a, w] = 0j if u in silent else value

    # float responses of the active codes
    def float_response(k, a):
        row = []
        for m in range(jd.RESPONSE_LENGTH):
            s = 0j
            for q in range(max(0, m - jd.TAPS + 1), min(jd.SPREAD - 1, m) + 1):
                s += CHIP_VALUE[(chips[k] >> (2 * q)) & 3] * channel[users[k], a, m - q]
            row.append(s)
        return row

    responses = {(k, a): float_response(k, a) for k in codes for a in range(jd.ANTENNAS)}
    peak = max(max(abs(v.real), abs(v.imag)) for row in responses.values() for v in row)
    for u in range(jd.USERS):
        for a in range(jd.ANTENNAS):
            for w in range(jd.TAPS):
                v = channel[u, a, w]
                peak = max(peak, abs(v.real) * jd.SPREAD, abs(v.imag) * jd.SPREAD)
    response_scale = RESPONSE_PEAK / peak

    # quantized channel estimates
    che = [(0, 0)] * (jd.USERS * jd.ANTENNAS * jd.TAPS)
    for (u, a, w), v in channel.items():
        che[jd.che_address(u, a, w)] = (round(v.real * response_scale),
                                         round(v.imag * response_scale))

    # QPSK data and the received chips
    symbols = [{k: [complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
                    for _ in range(jd.SYMBOLS)] for k in codes} for _ in range(jd.FIELDS)]
    clean = [[[0j] * jd.FIELD_SAMPLES for _ in range(jd.ANTENNAS)] for _ in range(jd.FIELDS)]
    for f in range(jd.FIELDS):
        for a in range(jd.ANTENNAS):
            wave = clean[f][a]
            for k in codes:
                if users[k] in silent:
                    continue
                row = responses[k, a]
                for n in range(jd.SYMBOLS):
                    x = symbols[f][k][n]
                    for m in range(jd.RESPONSE_LENGTH):
                        wave[jd.SPREAD * n + m] += x * row[m]
    signal_power = sum(abs(v) ** 2 for f in clean for wave in f for v in wave)
    signal_power /= jd.FIELDS * jd.ANTENNAS * jd.FIELD_SAMPLES
    noise_power = signal_power / 10.0 ** (spec["snr_db"] / 10.0)
    sigma = math.sqrt(noise_power / 2.0)
    received = [[[v + complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) for v in wave]
                 for wave in f] for f in clean]
    sample_peak = max(max(abs(v.real), abs(v.imag)) for f in received for wave in f for v in wave)
    sample_scale = SAMPLE_PEAK / sample_peak
    samples = [[[(round(v.real * sample_scale), round(v.imag * sample_scale)) for v in wave]
                for wave in f] for f in received]

    # correlation shift from the largest diagonal of T0
    config = jd.Config()
    config.code_en = sum(1 << k for k in codes)
    config.user = list(users)
    config.chips = chips
    config.c = spec["c"]
    saturation = jd.Saturation()
    diagonal = {k: 0 for k in codes}
    for a in range(jd.ANTENNAS):
        b = jd.response(config, che, a, codes, saturation)
        for k in codes:
            diagonal[k] += sum(jd.c_power(v) for v in b[k])
    largest = max(diagonal.values())
    config.s_t = max(0, math.ceil(math.log2(largest / DIAGONAL_TARGET))) if largest else 0

    # matched-filter and solve shifts give the soft symbol gain
    gain = 4.0 * sample_scale / response_scale
    target = SYMBOL_GAIN * spec.get("gain", 1.0)
    total = round(config.s_t + math.log2(gain / target))
    config.s_y = spec["s_y"]
    config.s_z = total - config.s_y
    if not 0 <= config.s_z <= 16:
        raise ValueError("no solve shift fits (S_Z would be %d)" % config.s_z)

    # noise variance in correlation units, quantization included
    noise_int = noise_power * sample_scale ** 2 + 2.0 / 12.0
    if spec.get("zero_forcing"):
        config.sigma2 = 0
    else:
        config.sigma2 = min(0x7FFF, round(noise_int / (2.0 * gain ** 2 * 2.0 ** config.s_t)))

    return {
        "spec": spec,
        "config": config,
        "che": che,
        "samples": samples,
        "symbols": symbols,
    }


# =============================================================================
# Vector files
# =============================================================================

def register_writes(config):
    writes = [(jd.REG_CODE_EN, config.code_en)]
    writes += [(jd.REG_USER + k, config.user[k]) for k in range(jd.CODES)]
    writes += [(jd.REG_CHIPS + k, config.chips[k]) for k in range(jd.CODES)]
    writes.append((jd.REG_CTRL, config.c))
    writes.append((jd.REG_SIGMA2, config.sigma2))
    writes.append((jd.REG_SCALE, config.s_t | (config.s_y << 8) | (config.s_z << 16)))
    return writes


def sample_word(antenna, value):
    return (antenna << 24) | ((value[1] & 0xFFF) << 12) | (value[0] & 0xFFF)


def write_words(path, name, lines):
    with open(path, "w") as handle:
        handle.write("// %s of case %s, written by model/gen_cases.py\n"
                     % (os.path.basename(path), name))
        for line in lines:
            handle.write(line + "\n")


def write_case(directory, name, slot, result, cycles):
    os.makedirs(directory, exist_ok=True)
    config = slot["config"]
    regs = []
    for address, data in register_writes(config):
        regs += ["%02x" % address, "%08x" % data]
    write_words(os.path.join(directory, "regs.hex"), name, regs)
    write_words(os.path.join(directory, "che.hex"), name,
                ["%08x" % jd.pack16(v) for v in slot["che"]])
    stream = []
    for f in range(jd.FIELDS):
        for a in range(jd.ANTENNAS):
            stream += ["%08x" % sample_word(a, v) for v in slot["samples"][f][a]]
    write_words(os.path.join(directory, "samples.hex"), name, stream)
    write_words(os.path.join(directory, "expected.hex"), name,
                ["%09x" % jd.symbol_word(s) for s in result.symbols])
    write_words(os.path.join(directory, "info.hex"), name,
                ["%08x" % len(result.symbols), "%08x" % result.flags, "%08x" % cycles])


# =============================================================================
# Symbol error rate
# =============================================================================

def symbol_errors(slot, symbols):
    """Wrong QPSK decisions among soft symbols (code, i, q) in output order.

    Codes of silent users carry no data and are not counted.
    """
    spec = slot["spec"]
    silent = set(spec.get("silent_users", []))
    per_field = len(symbols) // jd.FIELDS
    errors = 0
    counted = 0
    for index, (code, i, q) in enumerate(symbols):
        if spec["users"][code] in silent:
            continue
        field = index // per_field
        n = (index % per_field) % jd.SYMBOLS
        x = slot["symbols"][field][code][n]
        counted += 1
        if (i >= 0) != (x.real > 0) or (q >= 0) != (x.imag > 0):
            errors += 1
    return errors, counted


def write_scenario(out, name, spec):
    """Writes one case and returns its summary line."""
    slot = build(spec)
    config = slot["config"]
    result = jd.run_slot(config, slot["che"], slot["samples"])
    cycles = jd_cycles.slot_cycles(len(config.active()), config.c)
    write_case(os.path.join(out, name), name, slot, result, cycles)

    errors, counted = symbol_errors(slot, result.symbols)
    levels = [abs(v) for (_, i, q) in result.symbols for v in (i, q)]
    mean_level = sum(levels) / len(levels) if levels else 0.0
    saturated = ", ".join("%s %d" % item for item in sorted(result.saturation.count.items()))
    return ("%-11s C %d SIGMA2 %5d S_T %2d S_Y %2d S_Z %2d  symbols %3d FLAGS %02x  "
            "errors %d/%d  mean |soft| %.0f  cycles %d%s"
            % (name, config.c, config.sigma2, config.s_t, config.s_y, config.s_z,
               len(result.symbols), result.flags, errors, counted, mean_level, cycles,
               "  saturated: " + saturated if saturated else ""))


def main():
    parser = argparse.ArgumentParser(description="Write the slot test vectors.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", help="folder of the cases (default: tests/cases)")
    parser.add_argument("--sweep", action="store_true",
                        help="write the sweep slots of the cycle tables (needs --out)")
    arguments = parser.parse_args()
    if arguments.sweep and not arguments.out:
        parser.error("--sweep writes into a build folder given by --out")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = arguments.out or os.path.join(root, "tests", "cases")
    scenarios = SWEEP if arguments.sweep else CASES

    for name in arguments.names or list(scenarios):
        if name not in scenarios:
            parser.error("no case %s" % name)
        print(write_scenario(out, name, scenarios[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
